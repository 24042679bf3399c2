# Setup repair of the router's own

# Rebuild the cones of the paths that sizing cannot close
# The slice's inputs from rx_tkeep run through a chain of full adders that
# sizing and buffering leave 30 ps short after the tree. Rebuilt cones keep
# every register, so the equivalence check still pairs them by name, and the
# reset gates behind rst_n stay whole for its reset rules.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_reset_gates 1
repair_timing -setup -skip_pin_swap -remap
