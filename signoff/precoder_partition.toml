include = "signoff/precoder_partition.limits.toml"
design = "designs/precoder_partition.json"

# The flow's work folder; make signoff passes its own with -D.
[vars]
work = "build/flow/partition/results/asap7/precoder_partition/base"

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

[[mode]]
name = "func"
sdc = ["constraints/precoder_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/precoder_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow's own scripts after synthesis"

# PORT BUDGETS
# Derived from the top's floorplan in the partition budget note: 40% of the period for the top's side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
