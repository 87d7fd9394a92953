# REGISTERS ON UPPER TREE NETS
# The tree builder hangs some registers on a net that also feeds the next
# buffer level. Where that net runs far to the next level, it is a trunk with
# register pins on it, and the trunk rule would not reach it. Its registers
# move behind a buffer of their own, so that the net feeds tree cells only.
namespace eval clock_sinks {
    variable reach 100.0             ;# um from the driver to a tree cell
    variable buffer_master sg13g2_buf_4
    variable added_names {}
}

proc clock_sinks::is_tree_cell {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$lib_cell eq ""} {
        return 0
    }
    return [expr {[$lib_cell is_buffer] || [$lib_cell is_inverter] || [string match *lgcp* [$master getName]]}]
}

proc clock_sinks::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_sinks::split {} {
    variable reach
    variable buffer_master
    variable added_names
    set block [ord::get_db_block]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $buffer_master]
    set mixed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set tree {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                if {[is_tree_cell $iterm]} {
                    lappend tree $iterm
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {$driver eq "" || ![llength $tree] || ![llength $sinks]} {
            continue
        }
        incr mixed
        lassign [centre $driver] dx dy
        set far 0
        foreach iterm $tree {
            lassign [centre [$iterm getInst]] x y
            set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$far <= $limit} {
            continue
        }

        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "clkbuf_sinks_[llength $added_names]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}] [expr {$sum_y / [llength $sinks]}]
        $buffer setPlacementStatus PLACED
        set sink_net [odb::dbNet_create $block "${name}_net"]
        $sink_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $sink_net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $sink_net
        }
        lappend added_names $name
        puts [format "clock sinks: %s takes %d registers off %s, %.0f um to its farthest tree cell" \
            $name [llength $sinks] [$net getName] [expr {double($far) / [$block getDbUnitsPerMicron]}]]
    }
    puts "clock sinks: $mixed nets feed tree cells and registers, [llength $added_names] of them split"
}
