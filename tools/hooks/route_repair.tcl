# Repair on extracted wires

repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -ext_model_file $route_repair_rules] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
