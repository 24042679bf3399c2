include = ["signoff/impairment_engine.limits.toml", "signoff/impairment_engine.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/impairment_engine/synth.v"
def = "build/impairment_engine/final.def"
gds = "build/impairment_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/impairment_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/impairment_engine/shift.sdc"]
vars = { HOLD_SCAN_EN = "1" }

# Port drivers and loads at every port, clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Configuration gate enable
[[timing.port]]
name = "cfg_phase"
input_ns = [0.0, 0.410]

# Scan ports, carried through in mission mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

# Scan shift: the partitions' scan ports leave 4 ns outside them
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their mission budgets in scan shift
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Hardened partitions
[[macro]]
name = "impairment_slice"
lef = "build/impairment_slice/impairment_slice.lef"
gds = "build/impairment_slice/final.gds"
lib = { slow = "build/impairment_slice/impairment_slice_slow.lib", typical = "build/impairment_slice/impairment_slice_typical.lib", fast = "build/impairment_slice/impairment_slice_fast.lib" }
report = "build/signoff/impairment_slice/report.json"

[[macro]]
name = "release_scheduler"
lef = "build/release_scheduler/release_scheduler.lef"
gds = "build/release_scheduler/final.gds"
lib = { slow = "build/release_scheduler/release_scheduler_slow.lib", typical = "build/release_scheduler/release_scheduler_typical.lib", fast = "build/release_scheduler/release_scheduler_fast.lib" }
# The scheduler's plain run, not its run at the release bars, which make
# signoff writes to a folder of its own beside this run
report = "build/signoff/release_scheduler/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset_sync instances, so in scan the tester drives the resets straight into the reset registers"

[power]
workload = "test=workload"

# AXI4-Lite inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "a write always sets the whole register, as the interface specification states, so the strobes select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "the engine has no secure or privileged registers, so the protection type of an access changes nothing"
