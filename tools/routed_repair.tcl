# the router's own repair on routed parasitics: limits, setup and hold, extracted with the maximum
# rules that the sign-off uses at the slow corner, with the layout routed again where it changed
repair_routed_timing -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES_MAX)] \
  -design_args [list -slew_margin 20 -cap_margin 20]
