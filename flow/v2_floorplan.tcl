source [file join $::env(CAYENNE_FLOW) scan_swap.tcl]

# Synthesis ties the test input of each inferred clock gate low. On the scan enable, every gate
# stays open in shift and follows its enable in capture.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates $inst
  }
}
set tie_nets {}
foreach gate $gates {
  set iterm [$gate findITerm SCE]
  set net [$iterm getNet]
  if { $net ne $scan_enable } {
    $iterm disconnect
    $iterm connect $scan_enable
    lappend tie_nets $net
  }
}

# tie cells left with no load
set removed 0
foreach net [lsort -unique $tie_nets] {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 11 "[llength $tie_nets] clock gate test inputs moved to the scan enable, $removed tie cells removed"
