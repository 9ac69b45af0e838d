// Drives one SRAM wrapper and checks write replacement, read latency and hold.
module sram_exercise #(
  parameter WIDTH = 128,
  parameter ADDR_BITS = 8,
  parameter SEED = 1
) (
  input      clk,
  output reg finished,
  output reg [31:0] errors
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg                  ce;
  reg                  we;
  reg  [ADDR_BITS-1:0] addr;
  reg      [WIDTH-1:0] wdata;
  wire     [WIDTH-1:0] rdata;

  generate
    if (WIDTH == 128) begin : g_wide
      sram_256x128 u_sram (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
    end else begin : g_narrow
      sram_128x64 u_sram (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
    end
  endgenerate

  reg [WIDTH-1:0] reference [0:DEPTH-1];
  reg [DEPTH-1:0] written;
  reg [WIDTH-1:0] expected;         // value rdata must show, once valid
  reg             expected_valid;
  reg [WIDTH-1:0] pending_1;        // read of the previous access
  reg             read_1;
  integer         seed;
  integer         cycle;

  function [WIDTH-1:0] random_word;
    input integer dummy;
    integer k;
    begin
      for (k = 0; k < WIDTH; k = k + 32) random_word[k +: 32] = $random(seed);
    end
  endfunction

  // One cycle: apply an access, then check rdata against the reads in flight.
  task step;
    input             do_ce;
    input             do_we;
    input [ADDR_BITS-1:0] do_addr;
    input [WIDTH-1:0] do_wdata;
    begin
      ce = do_ce;
      we = do_we;
      addr = do_addr;
      wdata = do_wdata;
      @(posedge clk);
      #0.1;
      // Now in the cycle after this access, rdata shows the read of the access before it.
      if (read_1) begin
        expected = pending_1;
        expected_valid = 1'b1;
      end
      if (expected_valid && rdata !== expected) begin
        $display("ERROR width %0d cycle %0d rdata %h expected %h", WIDTH, cycle, rdata, expected);
        errors = errors + 1;
      end
      read_1 = do_ce & ~do_we;
      pending_1 = (do_ce & ~do_we) ? reference[do_addr] : {WIDTH{1'bx}};
      if (do_ce & do_we) begin
        reference[do_addr] = do_wdata;
        written[do_addr] = 1'b1;
      end
      cycle = cycle + 1;
    end
  endtask

  task expect_now;
    input [WIDTH-1:0] value;
    input [8*24-1:0] label;
    begin
      if (rdata !== value) begin
        $display("ERROR width %0d %0s: rdata %h expected %h", WIDTH, label, rdata, value);
        errors = errors + 1;
      end
    end
  endtask

  integer n;
  reg [WIDTH-1:0] first_value;
  reg [WIDTH-1:0] second_value;
  reg [ADDR_BITS-1:0] a;
  reg [ADDR_BITS-1:0] b;

  initial begin
    seed = SEED;
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    written = {DEPTH{1'b0}};
    expected_valid = 1'b0;
    read_1 = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = {ADDR_BITS{1'b0}};
    wdata = {WIDTH{1'b0}};
    repeat (3) @(posedge clk);
    #0.1;

    // WRITE REPLACES THE WORD
    // The second value has every bit of the first one clear, so an OR model reads back all ones.
    a = 5;
    first_value = random_word(0);
    second_value = ~first_value;
    step(1, 1, a, first_value);
    step(1, 1, a, second_value);
    step(1, 0, a, 0);
    step(0, 0, 0, 0);
    step(0, 0, 0, 0);
    expect_now(second_value, "second write");

    // READ LATENCY
    // The value appears exactly two cycles after the read and not one.
    b = DEPTH - 1;
    step(1, 1, b, first_value);
    step(1, 0, b, 0);
    expect_now(second_value, "one cycle after read");
    step(0, 0, 0, 0);
    expect_now(first_value, "two cycles after read");

    // HOLD
    // Idle cycles and writes, also to the address read, leave the captured value.
    for (n = 0; n < 6; n = n + 1) begin
      step(n % 2, 1, b, random_word(0));
      expect_now(first_value, "hold across writes");
    end
    step(0, 0, 0, 0);
    step(0, 0, 0, 0);
    expect_now(first_value, "hold when idle");

    // BACK-TO-BACK READS
    for (n = 0; n < 16; n = n + 1) begin
      step(1, 1, n, random_word(0));
    end
    for (n = 0; n < 16; n = n + 1) begin
      step(1, 0, n, 0);
    end
    step(0, 0, 0, 0);
    step(0, 0, 0, 0);

    // RANDOM TRAFFIC
    for (n = 0; n < 4000; n = n + 1) begin
      a = $random(seed);
      if (!written[a] && ($random(seed) & 1)) begin
        step(1, 1, a, random_word(0));
      end else begin
        case ($unsigned($random(seed)) % 4)
          0: step(0, 0, a, 0);
          1: step(1, 1, a, random_word(0));
          default: step(written[a], 0, a, 0);
        endcase
      end
    end
    step(0, 0, 0, 0);
    step(0, 0, 0, 0);
    finished = 1'b1;
  end

endmodule
