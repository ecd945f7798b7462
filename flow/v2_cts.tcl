source [file join $::env(CAYENNE_FLOW) clock_tree.tcl]

# The tree's repair rebuffered scan_in[6] and left its first cell 276 um from the pin, so the
# timing model missed the flat timing of that port by 28 ps. Port cells go back to their pins.
set ::port_buffer_reach 20
source [file join $::env(CAYENNE_FLOW) port_buffers.tcl]
check_placement
estimate_parasitics -placement
timing_summary $::env(REPORTS_DIR)/4_timing.rpt
