include = "signoff/precoder_top.limits.toml"
design = "designs/precoder_top.json"
patience = 4

# The flow's work folder, the partition views and the partition's sign-off; make passes its own with -D
# (the ECO top names the sign-off of the ECO's layout, mk/eco.mk).
[vars]
views = "build/flow/views"
work = "build/flow/top/results/asap7/precoder_top/base"
partition_report = "build/signoff/precoder_partition/report.json"

[files]
synth = "$work/1_2_yosys.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "precoder_partition"
report = "$partition_report"
lef = "$views/precoder_partition.lef"
gds = "$views/precoder_partition.gds"
lib = { slow = "$views/precoder_partition_slow.lib", typical = "$views/precoder_partition_typical.lib", fast = "$views/precoder_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/precoder_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/precoder_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "chain_entry[0].u_lockup.u_cell/D" = 0, "chain_entry[1].u_lockup.u_cell/D" = 0, "chain_entry[2].u_lockup.u_cell/D" = 0, "chain_entry[3].u_lockup.u_cell/D" = 0, "chain_entry[16].u_lockup.u_cell/D" = 0, "chain_entry[17].u_lockup.u_cell/D" = 0, "chain_entry[18].u_lockup.u_cell/D" = 0, "chain_entry[19].u_lockup.u_cell/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow makes every flop but the synchronizers a scan flop and puts spine flops at both ends of chains 0 to 7 and into chain 8, so scan_out and the entry latches of each row's first partition are fed differently from the RTL; functional mode ignores both"

[[allow]]
what = "latch"
names = ["chain_entry*.u_lockup.u_cell", "chain_exit*.u_lockup.u_cell"]
reason = "scan lockup latches, open while clk is low, ahead of every partition that a top chain enters and behind the last one that it leaves"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave decodes word addresses, starts each access from psel and holds pready low until the core answers, and no register is wider than 24 bits (prc_apb_slave)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, captured and released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.toggle", "u_registers.toggle"]
reason = "APB request and acknowledge toggles, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.live", "u_registers.live"]
reason = "each end of the APB handshake flags that it is out of reset, into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address", "u_apb_slave.write", "u_apb_slave.write_data"]
to = ["u_registers.address", "u_registers.write", "u_registers.write_data"]
reason = "APB request held steady from before the request toggle until the access ends, taken in clk once the synchronized toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.data"]
to = ["u_apb_slave.data"]
reason = "read data written with the acknowledge toggle and held until the next request, taken in pclk once the synchronized acknowledge matches the request toggle"

# A window of 256 snapshots reaches bit 8 of the snapshot counts. It simulates as long as the twelve
# runs of the design file together, so it runs beside them.
[[extra_bench]]
top = "precoder_top_tb"
files = ["tb/precoder_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=long_window +seed=1"]
