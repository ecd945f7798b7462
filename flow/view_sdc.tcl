define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# the mode's constraints as sign-off reads them, behind the clock tree
# Port delays count from a register near the mean clock arrival at both corners. Without the
# helper that finds it, the constraints fall back to the clock's edge, which is wrong here.
set ::clock_tree_built 1
source $::env(MODE_SDC)
if {![namespace exists ::clock_arrival]} {
    error "$::env(MODE_SDC) did not load the clock arrival helper, and its port delays ignore the clock tree"
}
set_propagated_clock [all_clocks]

# The timer names the first corner's library in set_driving_cell, and a session that has only
# the fast corner's libraries then refuses the line, so the name is taken out.
write_sdc -digits 6 $::env(VIEW_SDC)
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
