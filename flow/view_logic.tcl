foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(SUPPLY_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# supplies become supply nets again, and cells without a signal pin are left out
foreach {name use} {VDD POWER VSS GROUND} {
    [$block findBTerm $name] setSigType $use
    [$block findNet $name] setSigType $use
}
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
write_verilog -remove_cells $physical $::env(LOGIC_NETLIST)
