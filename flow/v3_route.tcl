# Release 3.0 after detailed routing: the routed repair with every free site open to it, the trim of
# hold cells and drive that the routed timing no longer needs, then decap cells in every gap that is
# left. Decap cells are not routed: their rails join the grid.
source $::env(ROUTE_REPAIR_TCL)
source [file join $::env(CAYENNE_FLOW) repair_trim.tcl]
source [file join $::env(CAYENNE_FLOW) v2_decap.tcl]
