set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set gate_sinks 64

set ::clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::clock_ports [get_full_name $source]
  }
}
array unset ::net_roots

# clock ports that reach a net through buffers, muxes and gates
proc net_roots { net } {
  if { [info exists ::net_roots($net)] } {
    return $::net_roots($net)
  }
  set ::net_roots($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if { [lsearch -exact $::clock_ports [$bterm getName]] >= 0 } {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(s?dfrbp|dl)} $master] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
        continue
      }
      if { [regexp {gcp_} $master] && [[$input getMTerm] getName] ne "CLK" } {
        continue
      }
      lappend roots {*}[net_roots [$input getNet]]
    }
  }
  set ::net_roots($net) [lsort -unique $roots]
  return $::net_roots($net)
}

proc clock_domain { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  set roots [lsearch -all -inline -not -exact [net_roots $net] clk_scan]
  if { [llength $roots] == 0 } {
    return clk_scan
  }
  return [lindex $roots 0]
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    set index 1
    while { [set net [odb::dbNet_create $block ${name}_$index]] eq "NULL" } {
      incr index
    }
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# scan flops by domain, each domain in serpentine order
set band [expr { 60 * $dbu }]
set domain_order {clk_cfg clk_smp clk_core}
set flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain $inst CLK]
  set rank [lsearch -exact $domain_order $domain]
  if { $rank < 0 } {
    set rank [llength $domain_order]
  }
  lassign [centre $inst] x y
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  lappend flops [list $rank $row $x $inst $domain]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# equal chains
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { ($total - $start) / ($chain_count - $chain) }]
  lappend chains [lrange $flops $start [expr { $start + $length - 1 }]]
  incr start $length
}

# Neither a chain nor a clock domain within it ends on the first stage of a
# synchronizer, whose output would then reach a lockup latch or a port. The
# nearest other flop of the same domain takes the last place.
# names of bus bits come escaped from the database
set sync_first {[./]meta(\\?\[[0-9]+\\?\])?(\$|$)}
set fixed {}
foreach chain $chains {
  set last [expr { [llength $chain] - 1 }]
  for { set end 0 } { $end <= $last } { incr end } {
    set domain [lindex $chain $end 4]
    if { $end < $last && [lindex $chain [expr { $end + 1 }] 4] eq $domain } {
      continue
    }
    set index $end
    while { $index > 0 && [regexp $sync_first [[lindex $chain $index 3] getName]]
            && [lindex $chain [expr { $index - 1 }] 4] eq $domain } {
      incr index -1
    }
    if { $index != $end && ![regexp $sync_first [[lindex $chain $index 3] getName]] } {
      set moved [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] $end $moved]
    }
  }
  lappend fixed $chain
}
set chains $fixed

# stitch, with a lockup latch where the clock domain changes
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [new_net $block "scan_in_$chain"]
    $in_port connect $net
  }
  set previous ""
  foreach item [lindex $chains $chain] {
    lassign $item rank row x inst domain
    if { $previous ne "" && $domain ne [lindex $previous 4] } {
      set source [lindex $previous 3]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${latches}_tie"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set tie_net [new_net $block "scan_lockup_${chain}_${latches}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [output_net $block $latch Q]
      foreach cell [list $latch $tie] {
        $cell setLocation [[$source getBBox] xMin] [[$source getBBox] yMin]
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst Q]
    set previous $item
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if { $old_net ne "NULL" } {
    $out_port disconnect
    if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [new_net $block "scan_out_$chain"]
    [$buffer findITerm X] connect $net
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  $out_port connect $net
  utl::info FLW 20 "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
utl::info FLW 21 "$total scan flops on $chain_count chains, $latches lockup latches"

# clock gate clones, one for each leaf cluster
proc split_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr { ([llength $sinks] + $limit - 1) / $limit }]
  set half [expr { ($groups / 2) * $limit }]
  if { $half == 0 } {
    set half [expr { [llength $sinks] / 2 }]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || [regexp {^u_occ_(core|smp)[./]} [$gate getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set clusters [split_sinks $sinks $gate_sinks]
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    if { $index == 0 } {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net $block "[$gated getName]_clone$index"]
      [$cell findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 22 "$clones clock gate clones added"

# new gates, latches and ties join the supplies
global_connect
