read_db $::env(LAYOUT_DB)

# cells with no signal pin (fill, taps, decaps)
# Antenna diodes stay in the timing netlist, because the parasitics load their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(TIMING_NETLIST)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
