read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getName]
set units [$block getDbUnitsPerMicron]

# abstract with pins and antenna data
# Its obstructions cover the pins as well, so they are drawn again below.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# pin shapes by layer, the supply stripes included
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# rectangles that cover an area less some holes, built band by band from the bottom
proc cover {area holes} {
    lassign $area left bottom right top
    set edges [list $bottom $top]
    foreach hole $holes {
        lappend edges [expr {min(max([lindex $hole 1], $bottom), $top)}] [expr {min(max([lindex $hole 3], $bottom), $top)}]
    }
    set edges [lsort -integer -unique $edges]
    set open {}
    set rectangles {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 < $high && $y1 > $low} { lappend spans [list $x0 $x1] }
        }
        set free {}
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} { lappend free [list $x [expr {min($x0, $right)}]] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} { lappend free [list $x $right] }
        set next {}
        foreach span $free {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open $next
    }
    dict for {span start} $open { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $top] }
    return $rectangles
}

proc microns {value} {
    expr {$value / double($::units)}
}

# obstructions over the whole die, clear of each pin by the layer's spacing
set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach name $::env(BLOCKED_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name in the technology" }
    set spacing [$layer getSpacing]
    set holes {}
    if {[dict exists $pins $name]} {
        foreach box [dict get $pins $name] {
            lassign $box x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
    }
    append obstructions "    LAYER $name ;\n"
    foreach rectangle [cover $area $holes] {
        append obstructions "      RECT [join [lmap value $rectangle { microns $value }]] ;\n"
    }
}
append obstructions "  END\n"

set file [open $::env(ABSTRACT_LEF)]
set text [read $file]
close $file
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
set end [string first "\nEND $top\n" $text]
if {$end < 0} { error "the abstract has no end of macro $top" }
set text "[string range $text 0 $end]$obstructions[string range $text $end+1 end]"

set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
