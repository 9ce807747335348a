include = "signoff/ecmp_bank.limits.toml"
design = "designs/ecmp_bank.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[files]
synth = "build/bank/synth/ecmp_bank.v"
def = "build/bank/6_final.def"
gds = "build/bank/flow/results/asap7/ecmp_bank/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ecmp_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_bank/shift.sdc"]

# The chains are stitched in the layout; the RTL has the scan ports, with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# Partition port budgets, from the mean clock arrival at the registers. The top's bank stage and return
# stage registers sit at the north edge of every placement, so the top keeps half of the period for its
# clock-to-output, wire and skew, and the partition the other half less the uncertainty (333 ps) for its
# buffer, wire and setup. The top clocks those registers at the partition's arrival, so inputs may change
# at the mean arrival itself.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
