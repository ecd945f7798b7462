# With every pin placed, the flow leaves out the placement without pins, which the chains are
# stitched on, so it runs here.
if { [all_pins_placed] } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
source [file join $::env(CAYENNE_FLOW) first_place.tcl]
