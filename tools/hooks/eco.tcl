# ROUTED REPAIR
# repair_routed_timing sizes and buffers on the extracted wires, routes the
# changed nets again and takes back any round that ends worse.
repair_routed_timing -rounds 3 -setup_margin $level(setup_margin) -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -droute_end_iter $route_iterations]
