# Metal1 of the routed nets, as blocked sites of each row. A shape blocks the
# sites that it comes within the spacing of, in every row that it reaches.
proc metal1_blocked { spacing } {
  set block [ord::get_db_block]
  set rows {}
  set origins {}
  foreach row [$block getRows] {
    lappend rows [lindex [$row getOrigin] 1]
    lappend origins [lindex [$row getOrigin] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  set ::eco2_row_ys [lsort -integer -unique $rows]
  set ::eco2_site_x0 [lindex [lsort -integer $origins] 0]
  set ::eco2_site_width $site_width
  set ::eco2_blocked [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $iterator begin $wire
    while { [$iterator next $shape] } {
      set boxes {}
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1" } {
          continue
        }
        set outline [$via getBBox]
        set dx [expr { [$shape xMin] - [$outline xMin] }]
        set dy [expr { [$shape yMin] - [$outline yMin] }]
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1" } {
            lappend boxes [list [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
              [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]]
          }
        }
      } elseif { [[$shape getTechLayer] getName] eq "Metal1" } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        incr count
        set x0 [expr { $x0 - $spacing }]
        set x1 [expr { $x1 + $spacing }]
        foreach row_y $::eco2_row_ys {
          if { $row_y + $row_height <= $y0 - $spacing || $row_y >= $y1 + $spacing } {
            continue
          }
          for { set site [expr { ($x0 - $::eco2_site_x0) / $site_width }] } \
              { $site * $site_width + $::eco2_site_x0 < $x1 } { incr site } {
            dict set ::eco2_blocked $row_y,$site 1
          }
        }
      }
    }
  }
  utl::info FLW 100 "$count Metal1 shapes of routed nets block [dict size $::eco2_blocked] sites"
}

proc site_blocked { x y width } {
  set first [expr { ($x - $::eco2_site_x0) / $::eco2_site_width }]
  set last [expr { ($x + $width - $::eco2_site_x0 - 1) / $::eco2_site_width }]
  for { set site $first } { $site <= $last } { incr site } {
    if { [dict exists $::eco2_blocked $y,$site] } {
      return 1
    }
  }
  return 0
}

# fillers by row, as in filler_rows, leaving out those where no cell may stand
proc free_fillers { } {
  set block [ord::get_db_block]
  set rows [dict create]
  set kept 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match sg13g2_fill_* [$master getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [site_blocked $x $y [$master getWidth]] } {
      incr left
      continue
    }
    dict lappend rows $y [list $x [$master getWidth] $inst]
    incr kept
  }
  foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
  }
  set ::eco_fillers $rows
  utl::info FLW 101 "$kept fillers free, $left beside routed Metal1"
}

# place_in_fill of the first ECO with the cell's centre on the point, over the
# rows near it only
proc place_near { inst x y window } {
  set width [[$inst getMaster] getWidth]
  set x [expr { $x - $width / 2 }]
  set y [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  set best ""
  set best_cost ""
  foreach row_y [dict keys $::eco_fillers] {
    set dy [expr { abs($row_y - $y) }]
    if { $dy > $window || ($best_cost ne "" && $dy >= $best_cost) } {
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
    utl::error FLW 102 "no room for [$inst getName] within [expr { $window / 1000.0 }] um"
  }
  lassign $best row_y first last start
  set fillers [dict get $::eco_fillers $row_y]
  set orient [[lindex $fillers $first 2] getOrient]
  foreach item [lrange $fillers $first [expr { $last - 1 }]] {
    odb::dbInst_destroy [lindex $item 2]
  }
  dict set ::eco_fillers $row_y [lreplace $fillers $first [expr { $last - 1 }]]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return $best_cost
}

# the patch report, as in the first ECO, with the fill cells left out
proc report_eco { released path } {
  set block [ord::get_db_block]
  set out [open $path w]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_fill_* $master] } {
      continue
    }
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
