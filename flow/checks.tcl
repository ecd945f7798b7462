read_db $::env(LAYOUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures 0

# constraints of every mode, with a scene each
foreach { mode sdc } $::env(CHECK_MODES) {
  tee -variable sdc_log [list read_sdc -mode $mode $sdc]
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
  foreach line [split $sdc_log \n] {
    if { [regexp {WARNING STA-[0-9]+\].*(not found|does nothing)} $line] } {
      utl::warn FLW 50 "$mode: constraint matches nothing: $line"
      incr failures
    }
  }
}

# endpoints that no mode times
# Each mode holds some clocks or inputs and leaves their endpoints to another mode, so an
# endpoint fails only where every mode leaves it untimed.
set untimed {}
set first_mode 1
foreach { mode sdc } $::env(CHECK_MODES) {
  set_mode $mode
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set listing 0
  foreach line [split $setup_log \n] {
    if { [regexp {There are [0-9]+ unconstrained endpoints} $line] } {
      set listing 1
    } elseif { $listing && [regexp {^  (\S+)$} $line -> endpoint] } {
      lappend endpoints $endpoint
    } else {
      set listing 0
    }
  }
  utl::info FLW 51 "$mode: [llength $endpoints] endpoints untimed in this mode"
  if { $first_mode } {
    set untimed $endpoints
    set first_mode 0
    continue
  }
  set still_untimed {}
  foreach endpoint $untimed {
    if { $endpoint in $endpoints } {
      lappend still_untimed $endpoint
    }
  }
  set untimed $still_untimed
}
foreach endpoint [lrange $untimed 0 19] {
  utl::warn FLW 52 "$endpoint is untimed in every mode"
}
if { [llength $untimed] > 0 } {
  utl::warn FLW 53 "[llength $untimed] endpoints are unconstrained"
  incr failures
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    utl::warn FLW 54 "macro $name is not placed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 55 "macro $name lies outside the core"
    incr failures
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $edge % $grid != 0 } {
      utl::warn FLW 56 "macro $name is off the manufacturing grid"
      incr failures
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 57 "macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}
utl::info FLW 58 "[llength $macros] macros checked"

# legal placement
if { [catch { check_placement -verbose } message] } {
  utl::warn FLW 59 "placement is not legal: $message"
  incr failures
}

# supply pins of every instance
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $open_pins < 20 } {
        utl::warn FLW 60 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  utl::warn FLW 61 "$open_pins supply pins are not connected"
  incr failures
}

# supply grids
foreach net [$block getNets] {
  if { [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    utl::warn FLW 62 "grid of [$net getName] is broken: $message"
    incr failures
  }
}

# verdict
if { $failures > 0 } {
  utl::error FLW 63 "$failures flow checks failed"
}
utl::info FLW 64 "flow checks passed"
