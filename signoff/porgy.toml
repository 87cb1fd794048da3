include = ["signoff/porgy.limits.toml", "signoff/porgy.sources.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/porgy"                  # the flow's build folder: signoff run ... -D build=build/other

[files]
synth = "$build/results/1_synth.v"
odb = "$build/results/6_final.odb"
gds = "$build/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/porgy_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/porgy_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/porgy_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v", "sim/porgy_ram_faults.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v", "sim/porgy_ram_faults.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v", "sim/porgy_ram_faults.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v", "sim/porgy_ram_faults.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v", "sim/porgy_ram_faults.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous to clk and passes the two-stage reset synchronizer"

# POWER
[power]
workload = "test=workload"
mode = "func"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports are timed in the operating modes too, at the stream budget, and every port in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
