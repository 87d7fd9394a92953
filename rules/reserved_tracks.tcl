source rules/track_grid.tcl

# RESERVED TRACKS
# Every fifth Metal4 and Metal5 track belongs to the chip. Each gets an
# obstruction as wide as a chip wire, so the router keeps its own spacing to
# it. Over a macro Metal4 is the macro's, so Metal4 lines stop at macros.
namespace eval reserved_tracks {}

# Macro outlines in DBU, as {x1 y1 x2 y2}.
proc reserved_tracks::macro_outlines {block} {
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $outlines
}

# Macro outlines crossed by a vertical line at x, as sorted {low high} in DBU.
proc reserved_tracks::macro_spans {outlines x} {
    set spans {}
    foreach outline $outlines {
        lassign $outline x1 y1 x2 y2
        if {$x > $x1 && $x < $x2} {
            lappend spans [list $y1 $y2]
        }
    }
    return [lsort -integer -index 0 $spans]
}

proc reserved_tracks::block {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set half [expr {[track_grid::dbu $track_grid::track_wire] / 2}]
    set count 0

    set layer [$tech findLayer Metal5]
    foreach y [track_grid::reserved_lines Metal5 [track_grid::microns [$die yMin]] [track_grid::microns [$die yMax]]] {
        set y [track_grid::dbu $y]
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
        incr count
    }

    set layer [$tech findLayer Metal4]
    set outlines [macro_outlines $block]
    foreach x [track_grid::reserved_lines Metal4 [track_grid::microns [$die xMin]] [track_grid::microns [$die xMax]]] {
        set x [track_grid::dbu $x]
        set start [$die yMin]
        foreach span [macro_spans $outlines $x] {
            lassign $span low high
            if {$low > $start} {
                odb::dbObstruction_create $block $layer [expr {$x - $half}] $start [expr {$x + $half}] $low
                incr count
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < [$die yMax]} {
            odb::dbObstruction_create $block $layer [expr {$x - $half}] $start [expr {$x + $half}] [$die yMax]
            incr count
        }
    }
    puts "Reserved tracks: $count obstructions on Metal4 and Metal5"
}

# Metal shapes of a special wire box, via layers included, as
# {layer x1 y1 x2 y2} in DBU.
proc reserved_tracks::sbox_shapes {sbox} {
    if {![$sbox isVia]} {
        return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] x y
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

# Supply shapes on Metal4 and Metal5 that come closer to a reserved track
# than a chip wire on it may. Returns a list of {net layer box} in microns.
proc reserved_tracks::supply_violations {} {
    set block [ord::get_db_block]
    set half [expr {[track_grid::dbu $track_grid::track_wire] / 2}]
    set reach [expr {$half + [track_grid::dbu 0.24]}]
    foreach layer $track_grid::reserved_layers {
        set period($layer) [track_grid::dbu [track_grid::reserved_period $layer]]
        set vertical($layer) [track_grid::is_vertical $layer]
    }

    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {[[$via getTopLayer] getName] ni $track_grid::reserved_layers
                        && [[$via getBottomLayer] getName] ni $track_grid::reserved_layers} {
                        continue
                    }
                } elseif {[[$sbox getTechLayer] getName] ni $track_grid::reserved_layers} {
                    continue
                }
                foreach shape [sbox_shapes $sbox] {
                    lassign $shape layer x1 y1 x2 y2
                    if {![info exists period($layer)]} {
                        continue
                    }
                    if {$vertical($layer)} {
                        set low [expr {$x1 - $reach}]
                        set high [expr {$x2 + $reach}]
                    } else {
                        set low [expr {$y1 - $reach}]
                        set high [expr {$y2 + $reach}]
                    }
                    # A reserved line strictly inside (low, high) is too close.
                    set line [expr {($low / $period($layer) + 1) * $period($layer)}]
                    if {$line < $high} {
                        lappend found [list [$net getName] $layer \
                            [lmap value [list $x1 $y1 $x2 $y2] {track_grid::microns $value}]]
                    }
                }
            }
        }
    }
    return $found
}

# Supply shapes that break the rule, leaving out Metal4 inside a macro.
proc reserved_tracks::check_supply {} {
    set outlines [lmap outline [macro_outlines [ord::get_db_block]] {
        lmap value $outline {track_grid::microns $value}
    }]
    set bad {}
    foreach violation [supply_violations] {
        lassign $violation net layer box
        lassign $box x1 y1 x2 y2
        set inside 0
        if {$layer eq "Metal4"} {
            foreach outline $outlines {
                lassign $outline left bottom right top
                if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
                    set inside 1
                    break
                }
            }
        }
        if {!$inside} {
            lappend bad $violation
        }
    }
    return $bad
}
