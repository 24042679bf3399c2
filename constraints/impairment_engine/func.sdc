# Impairment engine, mission mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Configuration clock
# Create cfg_clk on the gate's output, because the timer can't see that
# cfg_phase opens the gate on every second cycle. Edges 1, 2 and 5 of clk
# give the real shape: one clk pulse high, then three half periods low.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_cfg_clock_gate.u_icg/GCLK]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold test_mode and scan_en at 0, because mission mode never asserts them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# Leave the drivers out while the timing views are written, because a view
# would count the driver into every arc of the engine, clk included.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)] || !$::env(VIEW_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Ingress streams
set rx_inputs [get_ports {rx*_tvalid rx*_tdata rx*_tkeep rx*_tlast rx*_tid}]
set_input_delay {*}$core_clock -max 410 $rx_inputs
set_input_delay {*}$core_clock -min 0 $rx_inputs
set_output_delay {*}$core_clock -max 380 [get_ports rx*_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rx*_tready]

# Egress streams
set tx_outputs [get_ports {tx*_tvalid tx*_tdata tx*_tkeep tx*_tlast tx*_tid}]
set_output_delay {*}$core_clock -max 380 $tx_outputs
set_output_delay {*}$core_clock -min 0 $tx_outputs
set_input_delay {*}$core_clock -max 410 [get_ports tx*_tready]
set_input_delay {*}$core_clock -min 0 [get_ports tx*_tready]

# Configuration gate enable
set_input_delay {*}$core_clock -max 410 [get_ports cfg_phase]
set_input_delay {*}$core_clock -min 0 [get_ports cfg_phase]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr s_axil_awprot s_axil_wvalid s_axil_wdata
    s_axil_wstrb s_axil_bready s_axil_arvalid s_axil_araddr s_axil_arprot s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready
    s_axil_rvalid s_axil_rdata s_axil_rresp}]
set_input_delay {*}$config_clock -max 900 $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max 900 $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs

# Scan chains
# Scan ports carry no data in mission mode, but the scan flops check their
# scan input whatever scan_en is. A partition's scan port allows 600 ps
# outside it, of which the top's pin takes 150 ps and the wire the rest.
set_input_delay {*}$core_clock -max 150 [get_ports scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in]
set_output_delay {*}$core_clock -max 150 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]

# Asynchronous resets
# Bound each reset from its pin to its synchronizer within one clk period.
# The reset is asynchronous, so it has no input delay to time it against.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Drop hold and removal on both resets. A release close to a clock edge only
# upsets the synchronizer's first stage, which the second stage absorbs.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
