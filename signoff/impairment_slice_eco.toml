include = "signoff/impairment_slice.limits.toml"
design = "designs/impairment_slice_eco.json"
patience = 2

# Function checks on the patched copy (make eco-sources)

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

[[allow]]
what = "unread_input"
names = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "registers are word-aligned, so the two low address bits select nothing"

[power]
workload = "test=workload"
