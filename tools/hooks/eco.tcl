# Routed timing repair of the router's own

# Repair on extracted wires and route each round
# Rounds that lose slack are taken back, wires and all.
repair_routed_timing -rounds 3 -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -repair_args -skip_pin_swap -hold_args [list -skip_pin_swap {*}$::env(HOLD_ARGS)]
