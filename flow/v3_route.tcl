# Release 3.0 after detailed routing: the routed repair with every free site open to it, then decap
# cells in every gap that it left. Decap cells are not routed: their rails join the grid.
source $::env(ROUTE_REPAIR_TCL)
source [file join $::env(CAYENNE_FLOW) v2_decap.tcl]
