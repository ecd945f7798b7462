# names of bus bits are escaped in the database
proc db_name { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 72 "no instance $name"
  }
  return $inst
}

proc new_net { name } {
  set block [ord::get_db_block]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set net [odb::dbNet_create $block $base]
  set index 1
  while { $net eq "NULL" } {
    set net [odb::dbNet_create $block ${base}_$index]
    incr index
  }
  return $net
}

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::eco_touched [$net getName] 1
  }
}

proc touch_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
      touch $net
    }
  }
}

# the net behind a reference of the patch: an input port, or a cell's output
proc ref_net { ref } {
  set block [ord::get_db_block]
  if { [lindex $ref 0] eq "port" } {
    set net [[$block findBTerm [lindex $ref 1]] getNet]
    # an input port's own buffer drives the logic
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]] } {
      set net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
  }
  lassign $ref kind name pin
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net "eco1_${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_physical { master } {
  return [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]
}

# gates whose outputs nothing reads, from the given nets back through their cones
proc sweep { nets } {
  set removed {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [catch { $net getName }] } {
      continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [is_physical $master] } {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" } {
      continue
    }
    set master [$driver getMaster]
    if { [$master isBlock] || [regexp {^sg13g2_(s?df|dl|.*gcp)} [$master getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    foreach inst [concat [list $driver] $diodes] {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
      touch $input
      lappend nets $input
    }
  }
  return $removed
}

# filler cells by row, for cells placed into the gaps that they hold. Decap
# cells count as fillers, since from release 1.2 they take every free site.
proc filler_rows { } {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
  }
  set ::eco_fillers $rows
}

# Each cell takes the nearest run of adjacent fillers that is wide enough, and
# the fillers there are removed. Every other cell keeps its place.
proc place_in_fill { inst x y } {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost ""
  foreach row_y [dict keys $::eco_fillers] {
    set dy [expr { abs($row_y - $y) }]
    if { $best_cost ne "" && $dy >= $best_cost } {
      continue
    }
    set fillers [dict get $::eco_fillers $row_y]
    set count [llength $fillers]
    for { set first 0 } { $first < $count } { incr first } {
      set start [lindex $fillers $first 0]
      set cost [expr { abs($start - $x) + $dy }]
      if { $best_cost ne "" && $cost >= $best_cost } {
        continue
      }
      set end $start
      set last $first
      while { $last < $count && [lindex $fillers $last 0] == $end && $end - $start < $width } {
        set end [expr { $end + [lindex $fillers $last 1] }]
        incr last
      }
      if { $end - $start >= $width } {
        set best [list $row_y $first $last $start]
        set best_cost $cost
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 73 "no room for [$inst getName]"
  }
  lassign $best row_y first last start
  set fillers [dict get $::eco_fillers $row_y]
  set orient [[lindex $fillers $first 2] getOrient]
  foreach item [lrange $fillers $first [expr { $last - 1 }]] {
    lappend ::eco_removed_fillers [list [[lindex $item 2] getName] [[[lindex $item 2] getMaster] getName]]
    odb::dbInst_destroy [lindex $item 2]
  }
  dict set ::eco_fillers $row_y [lreplace $fillers $first [expr { $last - 1 }]]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Targets follow the placed cells on each cell's nets. High-fanout nets, such
# as resets, say little about where a cell belongs and are left out.
proc place_patch { cells } {
  filler_rows
  set targets [dict create]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24 } {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { $cell eq $inst } {
            continue
          }
          if { [dict exists $targets $cell] } {
            lassign [dict get $targets $cell] x y
          } elseif { [$cell isPlaced] && [lsearch -exact $cells $cell] < 0 } {
            lassign [centre $cell] x y
          } else {
            continue
          }
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
      if { $count > 0 } {
        dict set targets $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      }
    }
  }
  foreach inst $cells {
    if { ![dict exists $targets $inst] } {
      utl::error FLW 74 "[$inst getName] connects to no placed cell"
    }
    lassign [dict get $targets $inst] x y
    place_in_fill $inst $x $y
  }
}

proc sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# The leaf of the flop's own clock nearest to it that has room, at most five
# sinks and no other new flop, and the flop then moves beside the leaf's
# buffer, so that the leaf's load and slew stay close to those the tree
# builder balanced.
proc clock_leaf { flop peers } {
  set leaves [dict create]
  foreach peer $peers {
    set net [[[find_inst $peer] findITerm CLK] getNet]
    dict set leaves $net 1
  }
  lassign [centre $flop] x y
  set best ""
  set best_distance ""
  foreach net [dict keys $leaves] {
    set added [expr { [dict exists $::eco_leaf_use $net] ? [dict get $::eco_leaf_use $net] : 0 }]
    if { [sinks $net] > 5 || $added > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [centre [$iterm getInst]] driver_x driver_y
        set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 75 "no clock leaf with room for [$flop getName]"
  }
  dict incr ::eco_leaf_use $best
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [centre [$iterm getInst]] driver_x driver_y
    }
  }
  place_in_fill $flop $driver_x $driver_y
  utl::info FLW 76 "[$flop getName] on [$best getName], [sinks $best] sinks with it"
  return $best
}

# the scan load of a net, through buffers: a flop's scan input, a lockup
# latch or a scan-out buffer, or none where that is not one pin
proc scan_next { net } {
  set nets [list $net]
  set found {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if { $pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
           || [string match scan_out_buffer_* [$inst getName]] } {
        lappend found $iterm
      } elseif { [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    return ""
  }
  return [lindex $found 0]
}

proc scan_load { flop } {
  if { ![string match sg13g2_sdf* [[$flop getMaster] getName]] } {
    return ""
  }
  return [scan_next [[$flop findITerm Q] getNet]]
}

set ::eco_sync_first {[./]meta(\\?\[[0-9]+\\?\])?(\$|$)}

# New flops join the chain after the nearest flop of their clock whose successor
# has that clock too, so that no domain segment changes its ends.
proc stitch { flops } {
  set groups [dict create]
  foreach item $flops {
    lassign $item flop peers
    dict lappend groups $peers $flop
  }
  dict for { peers group } $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [centre $flop] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    set names [dict create]
    foreach peer $peers {
      dict set names [[find_inst $peer] getName] 1
    }
    set best ""
    set best_distance ""
    foreach peer $peers {
      set inst [find_inst $peer]
      set load [scan_load $inst]
      if { $load eq "" || ![dict exists $names [[$load getInst] getName]] } {
        continue
      }
      lassign [centre $inst] peer_x peer_y
      set distance [expr { abs($peer_x - $x) + abs($peer_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 78 "no chain place for [llength $group] flops"
    }

    # west to east, with a first synchronizer stage never last
    set order {}
    foreach flop $group {
      lassign [centre $flop] flop_x flop_y
      lappend order [list $flop_x $flop]
    }
    set order [lmap item [lsort -integer -index 0 $order] { lindex $item 1 }]
    if { [regexp $::eco_sync_first [[lindex $order end] getName]] } {
      set index [lsearch -not -regexp [lmap flop $order { $flop getName }] $::eco_sync_first]
      if { $index < 0 } {
        utl::error FLW 79 "only first synchronizer stages to stitch"
      }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    set load [scan_load $best]
    set successor [$load getInst]
    set net [$load getNet]
    set enable [[$best findITerm SCE] getNet]
    $load disconnect
    foreach flop $order {
      [$flop findITerm SCD] connect $net
      [$flop findITerm SCE] connect $enable
      touch $net
      set net [ref_net [list new [$flop getName] Q]]
    }
    $load connect $net
    touch $net
    touch $enable
    utl::info FLW 80 "[llength $order] flops stitched after [$best getName], before [$successor getName]"
  }
}

# every chain from its scan input, through buffers, delay cells and lockup latches
proc report_chains { out } {
  set block [ord::get_db_block]
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    while { [set load [scan_next $net]] ne "" } {
      set inst [$load getInst]
      if { [string match scan_out_buffer_* [$inst getName]] } {
        break
      }
      if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
        incr flops
      }
      set net [[$inst findITerm Q] getNet]
    }
    puts $out "chain $chain $flops"
  }
}

proc check_moved { released } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $released $name] } {
      lassign [dict get $released $name] location orient
      if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
        incr moved
        if { $moved <= 5 } {
          utl::warn FLW 82 "$name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
      }
    }
  }
  if { $moved > 0 } {
    utl::error FLW 81 "$moved released cells moved"
  }
}

# repair buffers go into the fillers nearest to where the resizer put them
proc place_repairs { released placed } {
  set block [ord::get_db_block]
  filler_rows
  foreach inst [$block getInsts] {
    if { [dict exists $released [$inst getName]] || [dict exists $placed [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    place_in_fill $inst $x $y
    dict set placed [$inst getName] 1
  }
  return $placed
}

proc report_patch { released path } {
  set block [ord::get_db_block]
  set out [open $path w]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if { ![dict exists $released $name] } {
      puts $out "added $name $master"
    } elseif { [lindex [dict get $released $name] 2] ne $master } {
      puts $out "resized $name [lindex [dict get $released $name] 2] $master"
    }
  }
  dict for { name item } $released {
    if { ![dict exists $present $name] } {
      puts $out "removed $name [lindex $item 2]"
    }
  }
  foreach name [lsort [dict keys $::eco_touched]] {
    puts $out "net $name"
  }
  report_chains $out
  close $out
}
