# Release 3.0, the 160 MHz grade: the shift mode of constraints/shift.sdc with clk_core at 6.25 ns and
# clk_cfg at 12.5 ns. The layout flow reads a copy of this file from its results folder and names
# the shared folder in CONSTRAINTS_DIR.
set speed_grade 160
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    source $::env(CONSTRAINTS_DIR)/shift.sdc
} else {
    source [file join [file dirname [file dirname [info script]]] shift.sdc]
}
