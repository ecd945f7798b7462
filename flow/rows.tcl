lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The spine between the two SRAM columns carries the nets between the
# butterfly channel and the middle band, so logic there is kept thin.
set block [ord::get_db_block]
set left [[$block findInst u_core.u_bfly.u_work0.u_mem] getBBox]
set right [[$block findInst u_core.u_bfly.u_work1.u_mem] getBBox]
set core [$block getCoreArea]
set spine [odb::dbBlockage_create $block [$left xMax] [$core yMin] [$right xMin] [$core yMax]]
$spine setMaxDensity 40

# The report queue is kept at the east end of the middle band, beside the
# rpt_ pins. Left to the placer, its entries spread 1 mm west towards the
# peak search, and rpt_ready reached the output registers over 600 um.
set ref [[$block findInst u_core.u_rebuild.u_ref0.u_mem] getBBox]
set bank [[$block findInst u_core.u_bfly.u_work3.u_mem] getBBox]
set dbu [$block getDbUnitsPerMicron]
set queue_width [expr { int(360 * $dbu) }]
set region [odb::dbRegion_create $block report_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { [$core xMax] - $queue_width }] [expr { [$ref yMax] + int($halo_y * $dbu) }] \
  [$core xMax] [expr { [$bank yMin] - int($halo_y * $dbu) }]
set queue [dict create]
foreach inst [$block getInsts] {
  if { [string match u_core.u_rptq.* [$inst getName]] } {
    dict set queue $inst 1
  }
}

# synthesis leaves the queue's gates unnamed: take in every gate whose
# loads all lie in the queue, until no more are found
set added 1
while { $added } {
  set added 0
  foreach inst [$block getInsts] {
    if { [dict exists $queue $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { $load eq $iterm } {
          continue
        }
        incr loads
        if { ![dict exists $queue [$load getInst]] } {
          set inside 0
        }
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        set inside 0
      }
    }
    if { $loads > 0 && $inside } {
      dict set queue $inst 1
      set added 1
    }
  }
}
set queue_cells 0
foreach inst [dict keys $queue] {
  $region addInst $inst
  incr queue_cells
}
if { $queue_cells == 0 } {
  utl::error FLW 5 "no report queue cells for the east region"
}
puts "report queue region: $queue_cells cells"
