# REGISTERS ON UPPER TREE NETS
# The tree builder hangs some registers on a net that also feeds the next
# buffer level, or one of its dummy loads. Where the net runs far to that
# cell, its registers move behind a buffer of their own among them, so that
# they hang on a short leaf and a net that feeds the next level feeds tree
# cells only.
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
    source flow/eco/clock_leaves.tcl
    set boxes [clock_leaves::macro_boxes]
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

        # Registers on opposite sides of a macro get a buffer each: one buffer
        # between them stood at the macro's edge and drove a wire round it,
        # 0.3 ns late at global route (run 26).
        set groups {}
        foreach iterm $sinks {
            set point [centre [$iterm getInst]]
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set first [lindex $groups $index 0]
                if {![clock_leaves::across [centre [$first getInst]] $point $boxes]} {
                    lset groups $index [concat [lindex $groups $index] [list $iterm]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $iterm]
            }
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set name "clkbuf_sinks_[llength $added_names]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set sink_net [odb::dbNet_create $block "${name}_net"]
            $sink_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $sink_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $sink_net
            }
            lappend added_names $name
            puts [format "clock sinks: %s takes %d registers off %s, %.0f um to its farthest tree cell" \
                $name [llength $group] [$net getName] [expr {double($far) / [$block getDbUnitsPerMicron]}]]
        }
    }
    puts "clock sinks: $mixed nets feed tree cells and registers, [llength $added_names] of them split"
}

# REGISTERS ACROSS A MACRO FROM THEIR LEAF
# Placement estimates price a leaf wire by its Steiner tree, straight over a
# macro, but the route goes round it and the register ends up late by up to
# 1 ns (run 23). A leaf buffer whose registers all lie across moves to them.
# A register that lies across from the rest of its leaf moves next to them,
# since it has no leaf of its own branch on that side.
proc clock_sinks::pull_across {} {
    source flow/eco/clock_leaves.tcl
    set boxes [clock_leaves::macro_boxes]
    set moved_buffers 0
    set moved_registers 0
    foreach leaf [clock_leaves::leaves] {
        lassign $leaf buffer sinks loads
        set driver [clock_leaves::centre $buffer]
        set far {}
        set near {}
        foreach iterm $sinks {
            if {[clock_leaves::across $driver [clock_leaves::centre [$iterm getInst]] $boxes]} {
                lappend far $iterm
            } else {
                lappend near $iterm
            }
        }
        if {![llength $far]} {
            continue
        }
        if {[llength $far] == $loads} {
            lassign [clock_leaves::mean_point $far] x y
            $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            incr moved_buffers
            puts "clock sinks: [$buffer getName] moved to its [llength $far] registers across a macro"
            continue
        }
        if {[llength $near]} {
            lassign [clock_leaves::mean_point $near] x y
        } else {
            lassign $driver x y
        }
        foreach iterm $far {
            set register [$iterm getInst]
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            $register setPlacementStatus PLACED
            incr moved_registers
            puts "clock sinks: [$register getName] moved across a macro to the registers of [$buffer getName]"
        }
    }
    puts "clock sinks: $moved_buffers leaf buffers and $moved_registers registers moved across a macro"
}
