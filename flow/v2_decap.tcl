set db [ord::get_db]
set block [ord::get_db_block]

# spare flops held during placement go back to placed
set released 0
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 120 "$released spare flops released"

# row segments by their y
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend rows $row_y [list $row_x [expr { $row_x + [$row getSiteCount] * $site_width }] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Taken spans of each row: placed cells and placement blockages. A decap cell under the partial
# blockage of the spine between the SRAM columns fails the placement check, so the decap cells
# keep out of it, as the fill cells do. The soft blockages are the SRAM halos, where the rows are
# cut already.
set taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set row_y [expr { $row_base + (($y0 - $row_base) / $row_height) * $row_height }]
  for {} { $row_y < $y1 } { incr row_y $row_height } {
    if { [dict exists $rows $row_y] && $row_y + $row_height > $y0 } {
      dict lappend taken $row_y [list $x0 $x1]
    }
  }
}

# Release 2.0 names its decap cells V2_DECAP_N, release 3.0 V3_DECAP_N (DECAP_PREFIX).
set ::decap_prefix [expr { [info exists ::env(DECAP_PREFIX)] ? $::env(DECAP_PREFIX) : "V2_DECAP_" }]
set ::decap_masters [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set ::decap_counts {0 0}
set ::decap_site $site_width

# decap cells from the left end of a gap, widest first
proc fill_gap { block from to row_x row_y orient } {
  set site $::decap_site
  set x [expr { $row_x + (($from - $row_x + $site - 1) / $site) * $site }]
  foreach master $::decap_masters kind {0 1} {
    while { $x + [$master getWidth] <= $to } {
      set name $::decap_prefix[tcl::mathop::+ {*}$::decap_counts]
      set decap [odb::dbInst_create $block $master $name]
      if { $decap eq "NULL" } {
        utl::error FLW 121 "$name exists already"
      }
      $decap setOrient $orient
      $decap setLocation $x $row_y
      $decap setPlacementStatus PLACED
      set x [expr { $x + [$master getWidth] }]
      lset ::decap_counts $kind [expr { [lindex $::decap_counts $kind] + 1 }]
    }
  }
}

# decap cells in every free gap of each row segment
dict for { row_y segments } $rows {
  set spans [expr { [dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {} }]
  foreach segment $segments {
    lassign $segment row_x row_end orient
    set cursor $row_x
    foreach span $spans {
      lassign $span x0 x1
      if { $x1 <= $row_x || $x0 >= $row_end } {
        continue
      }
      fill_gap $block $cursor [expr { min($x0, $row_end) }] $row_x $row_y $orient
      set cursor [expr { max($cursor, $x1) }]
    }
    fill_gap $block $cursor $row_end $row_x $row_y $orient
  }
}
lassign $::decap_counts count_8 count_4
if { $count_8 + $count_4 == 0 } {
  utl::error FLW 123 "no free site for a decap cell"
}
utl::info FLW 122 "$count_8 sg13g2_decap_8 and $count_4 sg13g2_decap_4 placed"

global_connect
