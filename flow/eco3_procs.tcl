proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if { $net eq "NULL" } {
    set net [$block findNet $name]
  }
  return $net
}

# a net of the list: a released net, or a new one named eco3_*
proc patch_net { name } {
  set net [find_net $name]
  if { $net eq "NULL" } {
    if { ![string match eco3_* $name] } {
      utl::error FLW 120 "no net $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::eco3_new $name 1
  }
  touch $net
  return $net
}

# A spare takes a function: it leaves its tie net and loses its mark, and every
# pin is named. The tie cell stays where it is, on a net of its own output alone.
proc spare { name args } {
  set inst [find_inst $name]
  if { ![string match spare_g* $name] } {
    utl::error FLW 121 "$name is no spare cell"
  }
  $inst setDoNotTouch 0
  set tie_net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set tie_net [$iterm getNet]
      break
    }
  }
  if { $tie_net eq "NULL" || [$tie_net getName] ne "${name}_tie" } {
    utl::error FLW 122 "$name is not tied as a spare"
  }
  $tie_net setDoNotTouch 0
  foreach iterm [$tie_net getITerms] {
    if { [$iterm getInst] eq $inst } {
      $iterm disconnect
    }
  }
  if { [$tie_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$tie_net getWire]
  }
  dict set ::eco3_ties [$tie_net getName] 1
  foreach { pin net_name } $args {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 123 "$name has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      utl::error FLW 124 "$name/[[$iterm getMTerm] getName] is left open"
    }
  }
  dict set ::eco3_used $name 1
}

# a released pin moves to another net
proc move_pin { name pin net_name } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 125 "$name has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}

# The wires of every other net become special wires in a scratch session, so
# that the router treats them as fixed shapes and routes the patch alone.
proc hold_as_special { touched } {
  set ::eco3_held {}
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set nets 0
  set boxes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        set x [expr { [$shape xMin] - [$outline xMin] }]
        set y [expr { [$shape yMin] - [$outline yMin] }]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend ::eco3_held $net
    incr nets
  }
  utl::info FLW 126 "$nets nets held as $boxes special shapes"
}

# the held nets' shapes are dropped before the touched nets are written out
proc drop_held { } {
  foreach net $::eco3_held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# the register of the source whose function a spare flop takes, for the proof
proc register { name source } {
  find_inst $name
  dict set ::eco3_registers $name $source
}
