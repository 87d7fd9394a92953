# TRUNKS ACROSS A MACRO
# The tree builder clusters by distance alone, so some trunks join a buffer in
# an accumulator channel to buffers beyond the next macro, or turn round a
# macro corner. Over a macro no vertical track is free, and a wide-rule trunk
# there kept its overflow through the congestion iterations until the router
# took the rule off and then stopped (GRT-0183, runs 25 and 28). Such trunks
# are given the default rule from the start. A trunk is across a macro when
# the box between its driver and one of its loads overlaps the macro.
namespace eval trunks_across {}

proc trunks_across::centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunks_across::plain {trunks} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach net $trunks {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [centre [$iterm getInst]]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [centre [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set driver [centre $bterm]
        }
        if {$driver eq ""} {
            continue
        }
        lassign $driver driver_x driver_y
        set across 0
        foreach load $loads {
            lassign $load x y
            foreach box $boxes {
                lassign $box left bottom right top
                if {min($x, $driver_x) < $right && max($x, $driver_x) > $left
                    && min($y, $driver_y) < $top && max($y, $driver_y) > $bottom} {
                    incr across
                    break
                }
            }
        }
        if {$across && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
            puts "Clock trunks: [$net getName] keeps the default rule, $across of its [llength $loads] loads across a macro"
        }
    }
    puts "Clock trunks: $count trunks across a macro keep the default rule"
}

# TREE BUFFERS ROUND THE MACROS
# The tree builder puts a branch point where the straight lines meet, and one
# that falls on a macro is legalised into the opening above or below it. A
# chain of such buffers then zigzags between the openings on either side of an
# accumulator, and each link is routed out through the mouth and back: in the
# grade's first full run, three links round A1 made 0.4 ns of insertion that the
# tree builder had not seen, and the spread at slow reached 0.599 ns. Each
# tree buffer inside a macro column moves to the opening, or to the central
# band just beyond the column, where its wires to its driver and loads are
# shortest when routed round the macros. A few passes let a chain settle.
namespace eval trunks_across {
    variable edge_margin 15.0   ;# um beyond the column for a buffer in the central band
    variable opening_margin 8.0 ;# um inside an opening from the macro edges
    variable gain 20.0          ;# um of routed length a move must save
}

proc trunks_across::columns {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set sides [dict create left {} right {}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set side [expr {[$box xMax] < $middle ? "left" : "right"}]
        dict lappend sides $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set result {}
    dict for {side boxes} $sides {
        if {![llength $boxes]} {
            continue
        }
        set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set mouth [expr {$side eq "left" ? $high : $low}]
        set boxes [lsort -integer -index 1 $boxes]
        set openings {}
        for {set index 0} {$index + 1 < [llength $boxes]} {incr index} {
            lappend openings [list [lindex $boxes $index 3] [lindex $boxes [expr {$index + 1}] 1]]
        }
        lappend result [list $side $low $high $mouth $openings]
    }
    return $result
}

# Column and opening of a point, or {} in the central band.
proc trunks_across::zone {point columns} {
    lassign $point x y
    foreach column $columns {
        lassign $column side low high mouth openings
        if {$x < $low || $x > $high} {
            continue
        }
        set index 0
        foreach opening $openings {
            lassign $opening bottom top
            if {$y >= $bottom && $y <= $top} {
                return [list $side $index]
            }
            incr index
        }
        return [list $side edge]
    }
    return {}
}

proc trunks_across::routed {from to columns} {
    lassign $from x1 y1
    lassign $to x2 y2
    set first [zone $from $columns]
    set second [zone $to $columns]
    if {[llength $first] && [llength $second] && [lindex $first 0] eq [lindex $second 0] && $first ne $second} {
        foreach column $columns {
            if {[lindex $column 0] eq [lindex $first 0]} {
                set mouth [lindex $column 3]
            }
        }
        return [expr {abs($x1 - $mouth) + abs($x2 - $mouth) + abs($y1 - $y2)}]
    }
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc trunks_across::cost {point neighbours columns} {
    set total 0
    foreach other $neighbours {
        incr total [routed $point $other $columns]
    }
    return $total
}

proc trunks_across::place_buffers {} {
    variable edge_margin
    variable opening_margin
    variable gain
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set columns [columns]
    set edge [expr {round($edge_margin * $dbu)}]
    set inside [expr {round($opening_margin * $dbu)}]
    set least [expr {round($gain * $dbu)}]
    set moves 0
    set saved 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set here [centre $inst]
            set home [zone $here $columns]
            if {![llength $home]} {
                continue
            }
            # The driver of the input net and every load of the output net
            set neighbours {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {CLOCK SIGNAL}} {
                    continue
                }
                set output [$iterm isOutputSignal]
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst && ($output || [$other isOutputSignal])} {
                        lappend neighbours [centre [$other getInst]]
                    }
                }
                if {!$output} {
                    foreach bterm [$net getBTerms] {
                        lappend neighbours [centre $bterm]
                    }
                }
            }
            if {![llength $neighbours]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach point $neighbours {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set mean_x [expr {$sum_x / [llength $neighbours]}]
            set mean_y [expr {$sum_y / [llength $neighbours]}]

            # CANDIDATES
            # The mean of the neighbours held inside each opening of the
            # buffer's column, and the central band beside the column.
            foreach column $columns {
                if {[lindex $column 0] eq [lindex $home 0]} {
                    lassign $column side low high mouth openings
                }
            }
            set candidates {}
            foreach opening $openings {
                lassign $opening bottom top
                if {$top - $bottom <= 2 * $inside} {
                    continue
                }
                set x [expr {min(max($mean_x, $low + $inside), $high - $inside)}]
                set y [expr {min(max($mean_y, $bottom + $inside), $top - $inside)}]
                lappend candidates [list $x $y]
            }
            set x [expr {$side eq "left" ? $mouth + $edge : $mouth - $edge}]
            lappend candidates [list $x $mean_y]

            # Only a buffer whose wires go round a macro moves.
            set best $here
            set best_cost [cost $here $neighbours $columns]
            set start_cost $best_cost
            set straight 0
            foreach point $neighbours {
                incr straight [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
            }
            if {$start_cost - $straight < $least} {
                continue
            }
            foreach candidate $candidates {
                set value [cost $candidate $neighbours $columns]
                if {$value < $best_cost} {
                    set best $candidate
                    set best_cost $value
                }
            }
            if {$start_cost - $best_cost < $least} {
                continue
            }
            set master [$inst getMaster]
            $inst setLocation [expr {[lindex $best 0] - [$master getWidth] / 2}] [expr {[lindex $best 1] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moves
            incr changed
            incr saved [expr {$start_cost - $best_cost}]
            puts [format "Clock tree: %s moved from (%.0f, %.0f) to (%.0f, %.0f), %.0f um shorter round the macros" \
                [$inst getName] [expr {double([lindex $here 0]) / $dbu}] [expr {double([lindex $here 1]) / $dbu}] \
                [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}] \
                [expr {double($start_cost - $best_cost) / $dbu}]]
        }
        if {!$changed} {
            break
        }
    }
    puts [format "Clock tree: %d moves of tree buffers, %.0f um shorter round the macros" $moves [expr {double($saved) / $dbu}]]
}
