# laypnr's repair on extracted parasitics, run as the flow's POST_DETAIL_ROUTE_TCL.
# The margins cover sign-off's maximum RC at the slow corner and minimum RC at
# the fast one, which the flow's nominal extraction does not see.
# A release may set its own margins and number of rounds (ROUTE_SETUP_MARGIN, ROUTE_HOLD_MARGIN,
# ROUTE_ROUNDS).
set setup_margin [expr { [info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0.6 }]
set hold_margin [expr { [info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 0.1 }]
set rounds [expr { [info exists ::env(ROUTE_ROUNDS)] ? [list -rounds $::env(ROUTE_ROUNDS)] : {} }]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$rounds \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
