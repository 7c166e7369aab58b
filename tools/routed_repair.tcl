# Repair on extracted wires, laypnr's own round
# repair_routed_timing repeats repair, routing and extraction until timing
# holds, and undoes a round that made it worse; the plain OpenROAD sequence
# in flow/post_detail_route.tcl runs one round without that check.
repair_routed_timing -hold_margin $::env(NCM_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::ncm_repair_rules] -route_args $::all_args
