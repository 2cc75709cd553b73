# laypnr's own repair of a routed layout, sourced by the layout flow's ECO
# stages (ROUTED_REPAIR in tools.mk) with the stage's margins and
# extraction rules set

repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
