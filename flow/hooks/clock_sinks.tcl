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

# TREE NETS ACROSS A MACRO
# The tree builder clusters by distance alone, so some upper-level nets join a
# buffer in an accumulator channel to buffers beyond the next macro. The
# global router prices such a trunk straight over the macro, where no vertical
# track exists, and spends its congestion iterations on it with the wide rule
# (GRT-0183 in runs 25 and 28). Each such buffer moves to its loads when they
# all lie in one opening, or else to the column's inner edge, from where every
# load and its own driver can be reached round the macros.
namespace eval clock_sinks {
    variable edge_margin 15.0   ;# um beyond the macro column for a moved buffer
}

proc clock_sinks::blocks_segment {x1 y1 x2 y2 boxes} {
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $boxes {
        lassign $box left bottom right top
        if {$low_x < $right && $high_x > $left && $low_y < $top && $high_y > $bottom} {
            return 1
        }
    }
    return 0
}

# A wire needs to cross a macro when both L-shaped routes between the points
# run through one.
proc clock_sinks::crosses {from to boxes} {
    lassign $from x1 y1
    lassign $to x2 y2
    set first [expr {[blocks_segment $x1 $y1 $x2 $y1 $boxes] || [blocks_segment $x2 $y1 $x2 $y2 $boxes]}]
    set second [expr {[blocks_segment $x1 $y1 $x1 $y2 $boxes] || [blocks_segment $x1 $y2 $x2 $y2 $boxes]}]
    return [expr {$first && $second}]
}

proc clock_sinks::tree_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lappend found [list $inst [$input getNet] [$output getNet]]
    }
    return $found
}

proc clock_sinks::net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} {
            lappend points [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc clock_sinks::count_across {boxes} {
    set count 0
    foreach entry [tree_nets] {
        lassign $entry inst input output
        set here [centre $inst]
        foreach point [net_points $output $inst] {
            if {[crosses $here $point $boxes]} {
                incr count
                break
            }
        }
    }
    return $count
}

proc clock_sinks::pull_trunks {} {
    variable edge_margin
    source flow/eco/clock_leaves.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [clock_leaves::macro_boxes]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set before [count_across $boxes]
    set moved 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        foreach entry [tree_nets] {
            lassign $entry inst input output
            set here [centre $inst]
            set loads [net_points $output $inst]
            set far {}
            foreach point $loads {
                if {[crosses $here $point $boxes]} {
                    lappend far $point
                }
            }
            if {![llength $far]} {
                continue
            }

            # CANDIDATE PLACES
            # The mean of the loads first, then the column's inner edge at the
            # mean height of the loads.
            set sum_x 0
            set sum_y 0
            foreach point $loads {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set mean [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
            set column_edge ""
            foreach box $boxes {
                lassign $box left bottom right top
                if {[lindex $here 0] > $left && [lindex $here 0] < $right} {
                    set column_edge [expr {$right < $middle ? $right + round($edge_margin * $dbu) : $left - round($edge_margin * $dbu)}]
                }
            }
            set candidates [list $mean]
            if {$column_edge ne ""} {
                lappend candidates [list $column_edge [lindex $mean 1]]
            }
            set parents [net_points $input $inst]
            set target ""
            foreach candidate $candidates {
                set clear 1
                foreach point [concat $loads $parents] {
                    if {[crosses $candidate $point $boxes]} {
                        set clear 0
                        break
                    }
                }
                if {$clear && ![blocks_segment [lindex $candidate 0] [lindex $candidate 1] [lindex $candidate 0] [lindex $candidate 1] $boxes]} {
                    set target $candidate
                    break
                }
            }
            if {$target eq ""} {
                continue
            }
            lassign $target x y
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
            incr changed
            puts [format "clock sinks: %s moved %.0f um, %d of its %d loads were across a macro" [$inst getName] \
                [expr {double(abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])) / $dbu}] [llength $far] [llength $loads]]
        }
        if {!$changed} {
            break
        }
    }
    puts "clock sinks: tree nets across a macro, $before before and [count_across $boxes] after, $moved moves"
}
