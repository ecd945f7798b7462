# laypnr's repair on extracted parasitics, run as the flow's POST_DETAIL_ROUTE_TCL.
# The margins cover sign-off's maximum RC at the slow corner and minimum RC at
# the fast one, which the flow's nominal extraction does not see.
repair_routed_timing -setup_margin 0.6 -hold_margin 0.1 \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
