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
