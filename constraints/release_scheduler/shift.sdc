# Release scheduler, scan shift

# Core clock at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAMs come with a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en at 1 only where the mode sets HOLD_SCAN_EN. The flow leaves it
# free, because the timer passes no edge through a clock gate whose SE is held
# at 1, and the shift paths would then get no hold repair.
if {[info exists ::env(HOLD_SCAN_EN)] && $::env(HOLD_SCAN_EN)} {
    set_case_analysis 1 [get_ports scan_en]
}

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

# Scan chains and test controls
# The top's scan port takes 2,000 ps and its wire to the scheduler up to 2,000 ps.
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$core_clock -max 4000 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]

# Functional ports keep their mission budgets

# Reset from the top's distribution register
set_input_delay {*}$core_clock -max 150 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Descriptor and grant buses of the four ports
set descriptor_inputs [get_ports {desc_valid desc_slot desc_cell desc_length desc_flow desc_free grant_credit}]
set grant_outputs [get_ports {grant_valid grant_cell grant_length grant_flow grant_free desc_fifo_credit desc_entry_credit}]
set_input_delay {*}$core_clock -max 230 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 190 $grant_outputs
set_output_delay {*}$core_clock -min 0 $grant_outputs

# Configuration bus
set config_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata cfg_req_tag}]
set config_outputs [get_ports {cfg_rsp_valid cfg_rsp_tag cfg_rsp_rdata}]
set_input_delay {*}$core_clock -max 240 $config_inputs
set_input_delay {*}$core_clock -min 0 $config_inputs
set_output_delay {*}$core_clock -max 200 $config_outputs
set_output_delay {*}$core_clock -min 0 $config_outputs
