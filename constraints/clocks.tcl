# Periods and setup uncertainties of clk_core and clk_cfg for the speed grade, 3% of each period.
# clk_cfg is clk_core divided by two outside the block. Releases 1.0 to 2.0 are the 137 MHz grade;
# release 3.0's mode files (constraints/grade160) set speed_grade to 160 before they read the
# shared ones. Paths between asynchronous clocks and from asynchronous inputs are bounded by one
# clk_core period.
if {![info exists speed_grade]} {
    set speed_grade 137
}
switch -- $speed_grade {
    137 {
        set core_period 7.299
        set cfg_period 14.598
        set core_setup_uncertainty 0.219
        set cfg_setup_uncertainty 0.438
    }
    160 {
        set core_period 6.25
        set cfg_period 12.5
        set core_setup_uncertainty 0.1875
        set cfg_setup_uncertainty 0.375
        # The chip may deliver clk_cfg up to 0.082 ns before clk_core or 0.211 ns after it, the
        # margins that release 2.0 gives, so that release 3.0 fits every chip made for release 2.0.
        set cfg_arrival_window {0.082 0.211}
    }
    default {
        error "constraints: speed grade '$speed_grade' is not 137 or 160"
    }
}
set crossing_bound $core_period
