# Engine and partition outlines

# The slice holds 13,694 um2 of SRAM and about 4,800 um2 of cells with scan
# flops and taps, so 52% utilization asks for a core of about 35,000 um2. Four
# slices with 12 um channels fill the west edge of a 3:2 die, behind a column
# of rows for the ingress port buffers, and they must end 12 um west of the
# keep-out halo, whose west edge lies at 60% of the width less 20 um. A die of
# 669 x 446 um meets both with a slice of 361.8 x 99.9 um placed 7 um from the
# west edge, and the slice stack is centred in the height.
set engine_width   669.0
set engine_height  446.0
set engine_margin  2.0
set core_margin    1.89
set slice_width    361.8
set slice_height   99.9
set slice_channel  12.0
set slice_west     7.0
set slice_south    [expr {($engine_height - 4 * $slice_height - 3 * $slice_channel) / 2}]

# Rows west of the slices hold the port buffers, taps at both ends
set port_row_min_width 2.0

# The scheduler holds 12 SRAMs of 16.72 x 42 um in four bands, one a port,
# and about 3,900 um2 of cells, so 52% utilization asks for 23,700 um2.
set scheduler_width  138.24
set scheduler_height 176.04

# Keep-out for the process monitor with its halo
set keep_out_size 40.0
set keep_out_x [expr {0.6 * $engine_width}]
set keep_out_y [expr {0.4 * $engine_height}]

# Row pieces narrower than this beside a macro get no tap
set row_min_width 14.0
