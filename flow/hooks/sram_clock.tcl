# EARLY SRAM BRANCH
# The SRAM clock pins come off the clock before the tree is built, so that the
# tree balances registers only. Afterwards each pin gets a line of repeaters,
# fed from the tree net that brings it closest to its target of 1.05 ns before
# the register mean at the slow corner. The tree builder ignores latency set on
# pins, so the offset is built this way and measured.
#
# Placement parasitics, at the trunk layers' resistance for every clock wire
# (see the tree stage hook), price the register leaves below their routed
# delay. The routed lead came out 0.05 to 0.09 ns above the estimate (run 25),
# so the lines aim that much lower, and the report gives both.
namespace eval sram_clock {
    variable clock core_clk
    variable early_low 0.9
    variable early_high 1.2
    variable early_aim 1.05
    variable routing_gain 0.07
    variable tolerance 0.08
    variable buffer_master sg13g2_buf_16
    variable repeater_step 800.0
    variable max_fanout 8
    variable max_trials 12
    variable stage_master sg13g2_buf_2
    variable max_stages 3
}

proc sram_clock::macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm A_CLK]
            if {$pin eq "NULL"} {
                error "sram clock: [$inst getName] has no A_CLK"
            }
            lappend pins $pin
        }
    }
    if {[llength $pins] != 8} {
        error "sram clock: [llength $pins] macros found, eight expected"
    }
    return $pins
}

proc sram_clock::detach {} {
    variable clock
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach pin [macro_pins] {
        if {[$pin getNet] ne $root} {
            error "sram clock: [[$pin getInst] getName]/A_CLK is not on $clock"
        }
        $pin disconnect
    }
    puts "SRAM clock: eight macro clock pins taken off $clock for the tree"
}

# Centre of an instance or of a port, in DBU.
proc sram_clock::centre {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latency of a pin at the slow corner in ns, midway between early and late.
proc sram_clock::latency {pin_name} {
    variable clock
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} {
        error "sram clock: $pin_name sees no $clock at the slow corner"
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc sram_clock::fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Tree nets of the clock that are not gated or inverted, as
# {net driver_pin_name x y} with the driver's place in DBU.
proc sram_clock::taps {} {
    variable clock
    variable max_fanout
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set pending [list [list [$bterm getNet] "" {*}[centre $bterm]]]
    set taps {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        set net [lindex $entry 0]
        set loads 0
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] "[$inst getName]/X" {*}[centre $inst]]
                }
            }
        }
        if {$loads < $max_fanout && [lindex $entry 1] ne ""} {
            lappend taps $entry
        }
        lappend pending {*}$next
    }
    return $taps
}

# Two buffers beside the clock port, one for each column of macros, that the
# lines can tap.
# The tree's first buffer stands 700 um up in the core, 0.4 ns after the port
# at slow, which left the far macros short of their lead once the tree had
# become shallower.
proc sram_clock::add_root_buffers {} {
    variable clock
    variable buffer_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set bterm [$block findBTerm $clock]
    lassign [centre $bterm] port_x port_y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    foreach side {left right} offset {-20 20} {
        set name "sram_root_$side"
        set buffer [odb::dbInst_create $block $master $name]
        set x [expr {$port_x + round($offset * [$block getDbUnitsPerMicron]) - [$master getWidth] / 2}]
        $buffer setLocation $x [expr {[$core yMin] + $row_height}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm X] connect $net
        foreach iterm [$buffer getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {$iterm connect [$block findNet VDD]}
                GROUND {$iterm connect [$block findNet VSS]}
            }
        }
    }
    estimate_parasitics -placement
}

# Macro outlines in DBU, as {x1 y1 x2 y2}.
proc sram_clock::macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Repeater places on an L-shaped path from a tap to a pin, on the bend whose
# legs cross fewer macros: one beside the tap, then one every repeater_step
# counted back from the pin, so that the last one stands at the pin.
proc sram_clock::repeater_points {from_x from_y to_x to_y} {
    variable repeater_step
    set step [expr {round($repeater_step * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set distances [list 0]
    for {set along [expr {$length - $step * (($length - 1) / $step)}]} {$along <= $length} {incr along $step} {
        if {$along > 0} {
            lappend distances $along
        }
    }
    set best {}
    foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
        lassign $corner corner_x corner_y
        set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
        set points {}
        set blocked 0
        foreach along $distances {
            if {$along <= $first} {
                lassign [list $from_x $from_y $corner_x $corner_y $along $first] x1 y1 x2 y2 part leg
            } else {
                lassign [list $corner_x $corner_y $to_x $to_y [expr {$along - $first}] [expr {$length - $first}]] x1 y1 x2 y2 part leg
            }
            set leg [expr {max(1, $leg)}]
            set x [expr {round($x1 + double($x2 - $x1) * $part / $leg)}]
            set y [expr {round($y1 + double($y2 - $y1) * $part / $leg)}]
            lappend points [list $x $y]
        }
        foreach segment [list [list $from_x $from_y $corner_x $corner_y] [list $corner_x $corner_y $to_x $to_y]] {
            lassign $segment x1 y1 x2 y2
            foreach box [macro_boxes] {
                lassign $box left bottom right top
                if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
                    incr blocked
                }
            }
        }
        if {$best eq "" || $blocked < [lindex $best 0]} {
            set best [list $blocked $points]
        }
    }
    return [lindex $best 1]
}

# Hangs a macro clock pin on a tap through a line of repeaters. Repair must
# not buffer the line again, so its cells and nets are marked dont_touch.
proc sram_clock::hang {pin tap} {
    variable buffer_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    lassign $tap net driver x y
    set label [string map {/ _} [[$pin getInst] getName]]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The line ends 10 um in front of the pin edge, clear of the macro.
    set outline [[$pin getInst] getBBox]
    set clear [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    if {abs($pin_y - [$outline yMax]) < abs($pin_y - [$outline yMin])} {
        set end_y [expr {[$outline yMax] + $clear}]
    } else {
        set end_y [expr {[$outline yMin] - $clear}]
    }

    set index 0
    foreach point [repeater_points $x $y $pin_x $end_y] {
        set buffer [odb::dbInst_create $block $master "sram_clock_${label}_$index"]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        # A net may not share its buffer's name: Verilog readers and SPEF reject it.
        set next [odb::dbNet_create $block "sram_clock_${label}_${index}_net"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        set net $next
        incr index
    }
    $pin connect $net

    # global_connect skips dont_touch cells, so the supply pins are joined here.
    foreach inst [$block getInsts] {
        if {![string match sram_clock_${label}_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {$iterm connect [$block findNet VDD]}
                GROUND {$iterm connect [$block findNet VSS]}
            }
        }
    }
    set_line_fixed $pin 1
    estimate_parasitics -placement
}

# Sets or clears dont_touch on the line of repeaters that feeds a pin.
proc sram_clock::set_line_fixed {pin fixed} {
    set net [$pin getNet]
    while {[string match sram_clock_* [$net getName]]} {
        $net setDoNotTouch $fixed
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        $buffer setDoNotTouch $fixed
        set net [[$buffer findITerm A] getNet]
    }
}

# Puts a weak buffer between the line's end and the macro clock pin.
proc sram_clock::add_stage {pin index} {
    variable stage_master
    set block [ord::get_db_block]
    set label [string map {/ _} [[$pin getInst] getName]]
    set_line_fixed $pin 0
    set net [$pin getNet]
    set master [[ord::get_db] findMaster $stage_master]
    set name "sram_clock_${label}_delay$index"
    set buffer [odb::dbInst_create $block $master $name]
    set line_end ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set line_end [$iterm getInst]
        }
    }
    set box [$line_end getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    $pin disconnect
    [$buffer findITerm X] connect $next
    $pin connect $next
    foreach iterm [$buffer getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER {$iterm connect [$block findNet VDD]}
            GROUND {$iterm connect [$block findNet VSS]}
        }
    }
    set_line_fixed $pin 1
    estimate_parasitics -placement
}

# Removes the line of repeaters between a macro clock pin and its tap.
proc sram_clock::unhang {pin} {
    set_line_fixed $pin 0
    set net [$pin getNet]
    $pin disconnect
    while {[string match sram_clock_* [$net getName]]} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

proc sram_clock::attach {} {
    variable clock
    variable early_aim
    variable routing_gain
    variable tolerance
    variable max_trials
    variable max_fanout
    variable max_stages
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival $clock slow]
    set aim [expr {$early_aim - $routing_gain}]
    set target [expr {$mean - $aim}]
    puts [format "SRAM clock: register mean %.3f ns at slow, SRAM target %.3f ns" $mean $target]

    set taps {}
    add_root_buffers
    foreach tap [taps] {
        lappend taps [list {*}$tap [latency [lindex $tap 1]]]
    }
    if {![llength $taps]} {
        error "sram clock: no tree net of $clock with room for another load"
    }

    # Delay of the new buffer and its wire, refined by every trial.
    set fixed 0.1
    set per_um 0.0006

    foreach pin [macro_pins] {
        set name [[$pin getInst] getName]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        set tried {}
        set best {}
        set placed 0
        for {set trial 0} {$trial < $max_trials} {incr trial} {
            set ranked {}
            foreach tap $taps {
                lassign $tap net driver x y arrival
                if {[dict exists $tried $driver] || [fanout $net] >= $max_fanout} {
                    continue
                }
                set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
                set guess [expr {$arrival + $fixed + $per_um * $distance}]
                lappend ranked [list [expr {abs($guess - $target)}] $tap $distance]
            }
            if {![llength $ranked]} {
                break
            }
            lassign [lindex [lsort -real -index 0 $ranked] 0] miss tap distance
            lassign $tap net driver x y arrival
            dict set tried $driver 1

            hang $pin $tap
            set arrival_sram [latency "$name/A_CLK"]
            set early [expr {$mean - $arrival_sram}]
            puts [format "SRAM clock: %s from %s (%.0f um): %.3f ns before the mean" $name $driver $distance $early]
            set fixed [expr {$arrival_sram - $arrival - $per_um * $distance}]
            if {$best eq "" || abs($early - $aim) < abs([lindex $best 0] - $aim)} {
                set best [list $early $tap]
            }
            if {abs($early - $aim) <= $tolerance} {
                set placed 1
                break
            }
            unhang $pin
        }
        if {!$placed} {
            hang $pin [lindex $best 1]
        }
    }

    # DELAY STAGES
    # The lines load the tree nets that they tap, which moves the register
    # mean, so the leads are read again once every line hangs. A line that
    # still leads by too much gets a weak buffer in front of the pin. In run
    # 27 two macros ended 0.12 ns over the aim this way, which routing could
    # have taken past the window's upper edge.
    set mean [mean_clock_arrival $clock slow]
    foreach pin [macro_pins] {
        set name [[$pin getInst] getName]
        set early [expr {$mean - [latency "$name/A_CLK"]}]
        set stages 0
        while {$early - $aim > $tolerance && $stages < $max_stages} {
            add_stage $pin $stages
            incr stages
            set early [expr {$mean - [latency "$name/A_CLK"]}]
            puts [format "SRAM clock: %s with %d delay stages: %.3f ns before the mean" $name $stages $early]
        }
    }

    # UNUSED ROOT BUFFERS
    foreach side {left right} {
        set buffer [$block findInst "sram_root_$side"]
        set net [[$buffer findITerm X] getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts "SRAM clock: sram_root_$side unused and removed"
        }
    }
    report
}

# Offset of each SRAM clock pin at the slow corner, and the verdict.
proc sram_clock::report {} {
    variable clock
    variable early_low
    variable early_high
    variable routing_gain
    set mean [mean_clock_arrival $clock slow]
    set outside 0
    foreach pin [macro_pins] {
        set name "[[$pin getInst] getName]/A_CLK"
        if {[$pin getNet] eq "NULL"} {
            error "sram clock: $name is not connected"
        }
        set early [expr {$mean - [latency $name]}]
        set routed [expr {$early + $routing_gain}]
        set slew [get_property [get_pins $name] slew_max]
        set verdict "within"
        if {$routed < $early_low || $routed > $early_high} {
            set verdict "OUTSIDE"
            incr outside
        }
        puts [format "SRAM clock: %-40s %.3f ns before the register mean, %.3f once routed, %s %.1f to %.1f, slew %.3f ns" \
            $name $early $routed $verdict $early_low $early_high $slew]
    }
    return $outside
}
