set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lattice plan over the placed registers
set plan [file join $::env(RESULTS_DIR) v2_spare_plan]
write_def $plan.def
set command [list python3 [file join $::env(CAYENNE_FLOW) .. scripts spare_plan.py] plan --placed \
  --def $plan.def --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reach $::env(SPARE_REACH) --out $plan.json --tcl $plan.tcl]
if { [info exists ::env(SPARE_PLAN_ARGS)] } {
  lappend command {*}$::env(SPARE_PLAN_ARGS)
}
if { [catch { exec {*}$command 2>@1 } output] } {
  puts $output
  utl::error FLW 110 "no spare plan for the placed registers"
}
puts $output
source $plan.tcl

# rows by their y, for the flop's site
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend rows $row_y [list $row_x [expr { $row_x + [$row getSiteCount] * $site_width }] $site_width [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Start spots for the other cells around the flop, nearest first, three rows up and down. Started
# together on the point, the cells of a group were legalized up to 68 um from it, the flop 43 um.
set column [expr { 6 * $dbu }]
set slots {}
for { set line -3 } { $line <= 3 } { incr line } {
  for { set step -3 } { $step <= 3 } { incr step } {
    if { $line == 0 && abs($step) < 2 } {
      continue
    }
    lappend slots [list [expr { abs($step) * $column + abs($line) * $row_height }] \
      [expr { $step * $column }] [expr { $line * $row_height }]]
  }
}
set slots [lsort -integer -index 0 $slots]

# A group whose point lies in a placement region joins it. Left out, its cells were moved out
# of the region by the detailed placer, up to 300 um from the point.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_place { cell x y } {
  set master [$cell getMaster]
  $cell setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
}

# spare groups, each spare with its own tie cell and tie net
set tie_master [$db findMaster $spare_tie]
set cells 0
foreach point $spare_points {
  lassign $point group x_um y_um
  set x [expr { round($x_um * $dbu) }]
  set y [expr { round($y_um * $dbu) }]
  set slot 0
  set home ""
  foreach item $regions {
    lassign $item region x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      set home $region
    }
  }
  foreach item $spare_mix {
    lassign $item name count
    set master [$db findMaster $name]
    if { $master eq "NULL" || $tie_master eq "NULL" } {
      utl::error FLW 111 "no master $name or $spare_tie in the library"
    }
    set kind [string range $name 7 end]
    set flop [regexp {^sg13g2_s?df} $name]
    for { set index 0 } { $index < $count } { incr index } {
      set spare [odb::dbInst_create $block $master ${group}_${kind}_$index]
      set tie [odb::dbInst_create $block $tie_master ${group}_tie_${kind}_$index]
      set net [odb::dbNet_create $block ${group}_${kind}_${index}_tie]
      if { $spare eq "NULL" || $tie eq "NULL" || $net eq "NULL" } {
        utl::error FLW 112 "${group}_${kind}_$index, its tie cell or its tie net exists already"
      }
      [$tie findITerm L_LO] connect $net
      foreach iterm [$spare getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }

      if { $home ne "" } {
        $home addInst $spare
        $home addInst $tie
      }

      lassign [lindex $slots $slot] - dx dy
      incr slot
      spare_place $tie [expr { $x + $dx }] [expr { $y + $dy }]
      if { !$flop } {
        spare_place $spare [expr { $x + $dx }] [expr { $y + $dy }]
        $spare setDoNotTouch 1
      } else {
        # The flop is held on the plan's site while the detailed placer works, since the reach
        # depends on it, and the decap step releases it. A do-not-touch flop can stop the clock
        # tree builder (ODB-0370), so the flop stays free. It has no timing path for a repair.
        set left [expr { $x - [$master getWidth] / 2 }]
        set bottom [expr { $y - [$master getHeight] / 2 }]
        set flop_orient ""
        if { [dict exists $rows $bottom] } {
          foreach row [dict get $rows $bottom] {
            lassign $row row_x row_end site_width orient
            if { $left >= $row_x && $left + [$master getWidth] <= $row_end && ($left - $row_x) % $site_width == 0 } {
              set flop_orient $orient
            }
          }
        }
        if { $flop_orient eq "" } {
          utl::error FLW 114 "the point of $group ($x_um, $y_um) puts its flop on no row site"
        }
        $spare setOrient $flop_orient
        $spare setLocation $left $bottom
        $spare setPlacementStatus FIRM
      }
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr cells
    }
  }
}
utl::info FLW 113 "[llength $spare_points] spare groups, $cells spare cells with their tie cells"

global_connect
