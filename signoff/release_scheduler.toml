include = "signoff/release_scheduler.limits.toml"
design = "designs/release_scheduler.json"
patience = 2

[files]
synth = "build/release_scheduler/synth.v"
def = "build/release_scheduler/final.def"
gds = "build/release_scheduler/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/release_scheduler/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_scheduler/shift.sdc"]
vars = { HOLD_SCAN_EN = "1" }

# Port drivers and loads at every port, clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Budgets from the top's floorplan, as derived in the SDC
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.230]
output_ns = [0.0, 0.190]

[[timing.port]]
name = "grant_*"
input_ns = [0.0, 0.230]
output_ns = [0.0, 0.190]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.200]

# Scan chains and test mode, carried through in mission mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.600]

# Scan shift: the top's pin and wire take 4 ns of the 10
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# The slices' SRAMs, which the top's bench simulates around the scheduler
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout"

# Test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and keeps the pin so that every level has the same test controls"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "registers are word-aligned, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata"]
reason = "every scheduler register is read-only, so write data is never stored"

# The scheduler's own bench, at its ports
[[extra_bench]]
top = "release_scheduler_tb"
files = ["tb/release_scheduler_tb.sv"]
plusargs = ["+test=traffic", "+test=far", "+test=wrap", "+test=reset"]
