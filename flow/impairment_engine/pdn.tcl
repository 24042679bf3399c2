# Engine power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the top's own cells, fed from the M8 and M9 mesh
# M2 rails run parallel to M8, so thin M5 straps carry them up to it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 pins from the M9 straps
# M6-M7 vias need -cut_pitch, since the default arrays break the V6 spacing rule.
define_pdn_grid -name partitions -macro -instances {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_scheduler} \
    -halo {2 2 2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08}

pdngen
