include = "signoff/impairment_slice.limits.toml"
design = "designs/impairment_slice_eco.json"
patience = 2

# The late change, on the patched copy that make eco-sources builds
# The synthesized netlist is the patched RTL's, which the change's
# equivalence rule writes; the layout is the change's own.
[files]
synth = "build/eco/impairment_slice/proof/build/impairment_slice/synth.v"
def = "build/eco/impairment_slice/final.def"
gds = "build/eco/impairment_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/impairment_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/impairment_slice/shift.sdc"]
vars = { HOLD_SCAN_EN = "1" }

# Port drivers and loads at every port, clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Budgets from the top's floorplan, as derived in the SDC
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]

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
name = "eg_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.160]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.300]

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
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The scheduler's SRAM, which the top's bench simulates around the slice
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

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

# Kept from the signed-off layout
# Placement holds every cell and macro of the start where it stood; the two
# resized spares keep their places, and fill is laid again after routing.
[frozen]
start = "build/impairment_slice/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the late change adds cells beside the queue, the draw stage and the release-slot logic, and moves none of the signed-off layout"

# Cells moved or resized, at most 5% of the 32,145 standard cells of the start
[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 1607
