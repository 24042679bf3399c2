# Impairment slice, mission mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAMs come with a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en at 0, because mission mode never asserts it.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# Leave the drivers out while the timing views are written, because a view
# would count the driver into every arc of the partition.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)] || !$::env(VIEW_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Budgets from the top's floorplan
# A port that meets a top register across a long wire gets what that register
# and the wire leave of the period. At the slow corner a register takes 65 ps
# from clock to output and 30 ps of setup, a repeated wire about 1 ps a um,
# and 30 ps covers the skew between the top's tree and the partition's. An
# input budget is 65 ps + wire + 30 ps, an output budget wire + 30 ps + 30 ps.
# The station sits midway along its route, so the wire is half the route.

# Ingress from the top's rx port, wired straight through
set rx_inputs [get_ports {rx_tvalid rx_tdata rx_tkeep rx_tlast rx_tid}]
set_input_delay {*}$core_clock -max 410 $rx_inputs
set_input_delay {*}$core_clock -min 0 $rx_inputs

# Keep hold room for the top's clock skew in the layout's repair
# The rx ports reach the ingress registers straight from the top's pins, where
# the top has no room for a hold buffer, so the layout pads these paths here.
# Sign-off reads this file without the variable and times the budget above.
if {[info exists ::env(PORT_HOLD_ALLOWANCE)] && $::env(PORT_HOLD_ALLOWANCE) ne ""} {
    set_input_delay {*}$core_clock -min -$::env(PORT_HOLD_ALLOWANCE) $rx_inputs
}
set_output_delay {*}$core_clock -max 380 [get_ports rx_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rx_tready]

# Reset from the top's distribution register
# The top places this register within 50 um of the slice's pin.
set_input_delay {*}$core_clock -max 150 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Descriptor and grant buses
# The longest route, from slice 0 or 3 to its scheduler port, is about 260 um,
# so each wire is 130 um.
set descriptor_outputs [get_ports {desc_valid desc_slot desc_cell desc_length desc_flow desc_free grant_credit}]
set grant_inputs [get_ports {grant_valid grant_cell grant_length grant_flow grant_free desc_fifo_credit desc_entry_credit}]
set_output_delay {*}$core_clock -max 190 $descriptor_outputs
set_output_delay {*}$core_clock -min 0 $descriptor_outputs
set_input_delay {*}$core_clock -max 230 $grant_inputs
set_input_delay {*}$core_clock -min 0 $grant_inputs

# Egress bus
# Two stations split a route of about 300 um to the egress FIFO at the east
# edge, so the first wire is 100 um.
set egress_outputs [get_ports {eg_valid eg_data eg_keep eg_last eg_id}]
set_output_delay {*}$core_clock -max 160 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay {*}$core_clock -max 200 [get_ports eg_credit]
set_input_delay {*}$core_clock -min 0 [get_ports eg_credit]

# Configuration bus
# The longest route, from the register block at the south edge to slice 3,
# is about 480 um, so each wire is 240 um.
set config_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata cfg_req_tag}]
set config_outputs [get_ports {cfg_rsp_valid cfg_rsp_tag cfg_rsp_rdata}]
set_input_delay {*}$core_clock -max 340 $config_inputs
set_input_delay {*}$core_clock -min 0 $config_inputs
set_output_delay {*}$core_clock -max 300 $config_outputs
set_output_delay {*}$core_clock -min 0 $config_outputs

# Scan chains and test mode
# Scan ports carry no data in mission mode, but the scan flops check their
# scan input whatever scan_en is. The top's port and wire take 600 ps.
set_input_delay {*}$core_clock -max 600 [get_ports {scan_in test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in test_mode}]
set_output_delay {*}$core_clock -max 600 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
