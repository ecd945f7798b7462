set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops, clock controllers excepted
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![dict exists $scan_masters $name] || [regexp {^u_occ_(core|smp)[./]} [$inst getName]] } {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 10 "$swapped flops swapped to scan flops"
