# Repair of the ECO on extracted wires

# Aim 0.5 ns past zero setup slack, which sign-off's extraction took from the
# base layout's worst path. Pad no end that meets hold, because the base
# layout was signed off with its hold as it stands and every added cell
# counts against the ECO's limit. Late paths are mended by sizing and
# buffering, never by moving cells.
repair_routed_timing -setup_margin 0.5 -hold_margin -0.001 \
    -repair_args [list -skip_cell_moves] \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
