// Testbench of both SRAM wrappers.
`timescale 1ns/1ps
module tb_sram;

  reg         clk;
  wire        wide_finished;
  wire [31:0] wide_errors;
  wire        narrow_finished;
  wire [31:0] narrow_errors;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  sram_exercise #(
    .WIDTH     (128),
    .ADDR_BITS (8),
    .SEED      (11)
  ) u_wide (
    .clk      (clk),
    .finished (wide_finished),
    .errors   (wide_errors)
  );

  sram_exercise #(
    .WIDTH     (64),
    .ADDR_BITS (7),
    .SEED      (23)
  ) u_narrow (
    .clk      (clk),
    .finished (narrow_finished),
    .errors   (narrow_errors)
  );

  initial begin
    wait (wide_finished === 1'b1 && narrow_finished === 1'b1);
    $display("sram_256x128 errors %0d, sram_128x64 errors %0d", wide_errors, narrow_errors);
    if (wide_errors == 0 && narrow_errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
