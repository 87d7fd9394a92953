# CLOCK TRUNKS
# A trunk net runs from the clock root to the last buffer level: it drives at
# least one buffer, inverter or clock gate of the next tree level, also where
# it drives flop, latch or macro clock pins as well. A leaf net drives clock
# pins only. The tree builder's dummy loads (clkload*) are inverters and
# buffers whose output drives nothing; they form no tree level, so a net that
# drives them beside clock pins is a leaf. Trunks route on Metal4 and Metal5
# and land on every pin by a via stack; leaves route on any layer. The global
# router applies the clock layer range to nets of type CLOCK, so leaves are
# given type SIGNAL.
namespace eval clock_trunks {}

proc clock_trunks::drives_loads {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clock_trunks::is_tree_load {pin} {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$lib_cell eq ""} {
        return 0
    }
    if {![$lib_cell is_buffer] && ![$lib_cell is_inverter] && ![string match *lgcp* [$master getName]]} {
        return 0
    }
    return [drives_loads [$pin getInst]]
}

proc clock_trunks::is_trunk {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [is_tree_load $pin]} {
            return 1
        }
    }
    return 0
}

# Returns the trunk nets, after marking leaves as signal nets.
proc clock_trunks::classify {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[is_trunk $net]} {
            lappend trunks $net
        } else {
            $net setSigType SIGNAL
        }
    }
    return $trunks
}

# Pin windows of a net in DBU, as {x1 y1 x2 y2}, grown by margin.
proc clock_trunks::pin_windows {net margin} {
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $windows
}

# The global router leaves each pin of a trunk a stack of guides below
# Metal4 as large as its GCell, in which the detailed router wanders on
# Metal2 and Metal3. Those guides are cut down to the pin grown by the
# margin, so that the trunk reaches its pins by via stacks. Leaves come out of
# global routing with the type CLOCK again, so trunks are told by their loads.
# With a list of nets, only those are cut.
proc clock_trunks::clip_guides {margin_um {only {}}} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set lowest [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
    set clipped 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_trunk $net]
            || ([llength $only] && [lsearch -exact $only [$net getName]] < 0)} {
            continue
        }
        set windows [pin_windows $net $margin]
        if {![windows_reach_trunk_layers $net $windows $lowest]} {
            incr kept
            continue
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] >= $lowest} {
                continue
            }
            set box [$guide getBox]
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                set x1 [expr {max($x1, [$box xMin])}]
                set y1 [expr {max($y1, [$box yMin])}]
                set x2 [expr {min($x2, [$box xMax])}]
                set y2 [expr {min($y2, [$box yMax])}]
                if {$x1 < $x2 && $y1 < $y2} {
                    set rect [odb::Rect]
                    $rect init $x1 $y1 $x2 $y2
                    set piece [odb::dbGuide_create $net $layer [$guide getViaLayer] $rect 0]
                    $piece setIsConnectedToTerm [$guide isConnectedToTerm]
                }
            }
            odb::dbGuide_destroy $guide
            incr clipped
        }
    }
    puts "Clock trunks: $clipped guides below Metal4 cut down to the pins, $kept nets kept whole"
}

# A pin whose gcell has no trunk-layer guide reaches the trunk through a
# neighbouring gcell. Cutting such a net's lower guides leaves its Metal4
# guide without a connection, and the detailed router stops (DRT-0229), so
# the net keeps its guides.
proc clock_trunks::windows_reach_trunk_layers {net windows lowest} {
    set upper {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] >= $lowest} {
            set box [$guide getBox]
            lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        set reached 0
        foreach box $upper {
            lassign $box gx1 gy1 gx2 gy2
            if {$x1 < $gx2 && $x2 > $gx1 && $y1 < $gy2 && $y2 > $gy1} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            return 0
        }
    }
    return 1
}

proc clock_trunks::apply {} {
    set trunks [classify]
    if {![llength $trunks]} {
        error "no clock trunk found; the clock tree is not built"
    }
    # The first route takes trunks at twice the width and spacing: without the
    # rule the detailed router stopped on a Metal4 guide (DRT-0229, run 09).
    # The ECO routes them again at the default rule.
    if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
    }
    # Split, not read as a list, since the names carry escapes.
    set plain {}
    if {[info exists ::env(VDI_PLAIN_TRUNKS)]} {
        set plain [split [string trim $::env(VDI_PLAIN_TRUNKS)]]
    }
    foreach net $trunks {
        if {[$net getName] in $plain} {
            puts "Clock trunks: [$net getName] keeps the default rule"
            continue
        }
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
    puts "Clock trunks on Metal4 and Metal5: [llength $trunks] nets"
    return $trunks
}

# PIN COLUMNS
# A trunk lands on its pins by via stacks, which need a free Metal4 track over
# the pin. Where a supply strap, a reserved track or another trunk pin's
# column sits there, the router jogs on Metal3 to the next free track (937
# shapes in run 13). Each cell whose trunk pins have no free track, a tree cell
# or a register on a trunk, moves along its row to the nearest free place where
# they all have one.
namespace eval clock_trunks {
    variable moved_names {}
    variable column_gap 6.0      ;# um between two trunk pins on one track
    variable search_sites 16
    variable far_sites 60            ;# reach of the second pass
    variable narrow_pin 3            ;# tracks over a pin that all must be free
}

proc clock_trunks::layer_boxes {layer_name} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Boxes that block a Metal4 track, binned by 10 um of x.
proc clock_trunks::index_blockages {} {
    variable blocked
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Half a track wire and the wide-wire spacing
    set halo [expr {round(0.34 * $dbu)}]
    set bin [expr {10 * $dbu}]
    array unset blocked
    foreach box [layer_boxes Metal4] {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $halo}]
        set x2 [expr {$x2 + $halo}]
        for {set b [expr {$x1 / $bin}]} {$b <= $x2 / $bin} {incr b} {
            lappend blocked($b) [list $x1 $y1 $x2 $y2]
        }
    }
}

proc clock_trunks::track_free {x y1 y2} {
    variable blocked
    variable claimed
    variable column_gap
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set b [expr {$x / (10 * $dbu)}]
    if {[info exists blocked($b)]} {
        foreach box $blocked($b) {
            lassign $box bx1 by1 bx2 by2
            if {$x > $bx1 && $x < $bx2 && $y2 > $by1 && $y1 < $by2} {
                return 0
            }
        }
    }
    if {[info exists claimed($x)]} {
        set gap [expr {round($column_gap * $dbu)}]
        foreach y $claimed($x) {
            if {abs($y - ($y1 + $y2) / 2) < $gap} {
                return 0
            }
        }
    }
    return 1
}

# Metal1 boxes of a pin with the cell placed at x, in DBU.
proc clock_trunks::pin_boxes {iterm x y} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set bx1 [$box xMin]
            set bx2 [$box xMax]
            set by1 [$box yMin]
            set by2 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $bx2}] [expr {$width - $bx1}]] bx1 bx2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $by2}] [expr {$height - $by1}]] by1 by2
            }
            lappend boxes [list [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
        }
    }
    return $boxes
}

# Free tracks over a pin, as {x y}, with the cell at x. The router's pin
# access takes any track over a narrow pin, so there every track must be free.
proc clock_trunks::pin_tracks {iterm x y} {
    variable pitch
    variable narrow_pin
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Via1 inside the Metal1 pin with its enclosure
    set inset [expr {round(0.105 * $dbu)}]
    set tracks {}
    set blocked 0
    foreach box [pin_boxes $iterm $x $y] {
        lassign $box x1 y1 x2 y2
        if {$y2 - $y1 < round(0.29 * $dbu)} {
            continue
        }
        set low [expr {$x1 + $inset}]
        set high [expr {$x2 - $inset}]
        for {set track [expr {(($low + $pitch - 1) / $pitch) * $pitch}]} {$track <= $high} {incr track $pitch} {
            if {[track_free $track $y1 $y2]} {
                lappend tracks [list $track [expr {($y1 + $y2) / 2}]]
            } else {
                incr blocked
            }
        }
    }
    if {$blocked && [llength $tracks] + $blocked <= $narrow_pin} {
        return {}
    }
    return $tracks
}

# A track for every trunk pin of the cell at x, or an empty list.
proc clock_trunks::cell_tracks {inst pins x y} {
    variable narrow_pin
    set chosen {}
    foreach iterm $pins {
        set tracks [pin_tracks $iterm $x $y]
        if {![llength $tracks]} {
            return {}
        }
        if {[llength $tracks] <= $narrow_pin} {
            lappend chosen {*}$tracks
        } else {
            lappend chosen [lindex $tracks 0]
        }
    }
    return $chosen
}

proc clock_trunks::claim {tracks} {
    variable claimed
    foreach track $tracks {
        lassign $track x y
        lappend claimed($x) $y
    }
}

proc clock_trunks::align_pins {padded_masters {displace 0}} {
    variable moved_names
    variable pitch
    variable claimed
    variable search_sites
    variable far_sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.48 * $dbu)}]
    array unset claimed
    set moved_names {}
    index_blockages

    # Trunk pins by cell
    set cell_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_trunk $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict lappend cell_pins [[$iterm getInst] getName] $iterm
        }
    }

    # Row occupancy, with one site of padding on each side of padded cells
    set padded [dict create]
    foreach name $padded_masters {
        dict set padded $name 1
    }
    array set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pitch : 0}]
        lappend spans([$box yMin]) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
    }
    array set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax]]
    }

    # Cells already on free tracks claim them first, so that a move never
    # takes a column that a fixed cell needs.
    set stuck {}
    foreach name [lsort [dict keys $cell_pins]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set tracks [cell_tracks $inst [dict get $cell_pins $name] $x $y]
        if {[llength $tracks]} {
            claim $tracks
        } else {
            lappend stuck $name
        }
    }

    set unplaced 0
    foreach name $stuck {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ni {PLACED}} {
            incr unplaced
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pitch : 0}]
        set found ""
        for {set step 1} {$step <= $search_sites && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set new_x [expr {$x + $sign * $step * $pitch}]
                set x1 [expr {$new_x - $pad}]
                set x2 [expr {$new_x + $width + $pad}]
                set in_row 0
                foreach span $rows($y) {
                    if {$new_x >= [lindex $span 0] && $new_x + $width <= [lindex $span 1]} {
                        set in_row 1
                    }
                }
                if {!$in_row} {
                    continue
                }
                set clear 1
                foreach span $spans($y) {
                    lassign $span s1 s2 other
                    if {$other ne $name && $x2 > $s1 && $x1 < $s2} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set tracks [cell_tracks $inst [dict get $cell_pins $name] $new_x $y]
                if {[llength $tracks]} {
                    set found [list $new_x $tracks]
                    break
                }
            }
        }
        if {$found eq ""} {
            continue
        }
        lassign $found new_x tracks
        $inst setLocation $new_x $y
        claim $tracks
        set kept {}
        foreach span $spans($y) {
            if {[lindex $span 2] ne $name} {
                lappend kept $span
            }
        }
        lappend kept [list [expr {$new_x - $pad}] [expr {$new_x + $width + $pad}] $name]
        set spans($y) $kept
        lappend moved_names $name
    }
    set left [expr {[llength $stuck] - [llength $moved_names]}]
    puts "Clock trunks: [dict size $cell_pins] cells with trunk pins, [llength $stuck] without a free track over a trunk pin, [llength $moved_names] moved, $left left"
    if {$displace && $left} {
        displace_cells $cell_pins $stuck [array get spans] [array get rows] $padded
        set left [expr {[llength $stuck] - [llength $moved_names]}]
    }
    return $moved_names
}

# SECOND PASS
# In a full row a stuck cell finds no free place within search_sites (155 of
# 604 in run 17). At the tree stage it goes to the nearest place within
# far_sites whose tracks are free, over cells without a trunk pin, and the
# detailed placer then moves those aside while every cell with a trunk pin stays
# locked.
proc clock_trunks::displace_cells {cell_pins stuck spans_list rows_list padded} {
    variable moved_names
    variable pitch
    variable far_sites
    set block [ord::get_db_block]
    array set spans $spans_list
    array set rows $rows_list
    set displaced {}
    foreach name $stuck {
        if {[lsearch -exact $moved_names $name] >= 0} {
            continue
        }
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ni {PLACED}} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pitch : 0}]
        set found ""
        for {set step 1} {$step <= $far_sites && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set new_x [expr {$x + $sign * $step * $pitch}]
                set x1 [expr {$new_x - $pad}]
                set x2 [expr {$new_x + $width + $pad}]
                set in_row 0
                foreach span $rows($y) {
                    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
                        set in_row 1
                    }
                }
                if {!$in_row} {
                    continue
                }
                set clear 1
                foreach span $spans($y) {
                    lassign $span s1 s2 other
                    if {$other eq $name || $x2 <= $s1 || $x1 >= $s2} {
                        continue
                    }
                    if {[dict exists $cell_pins $other]
                        || [[$block findInst $other] getPlacementStatus] ne "PLACED"} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set tracks [cell_tracks $inst [dict get $cell_pins $name] $new_x $y]
                if {[llength $tracks]} {
                    set found [list $new_x $tracks]
                    break
                }
            }
        }
        if {$found eq ""} {
            continue
        }
        lassign $found new_x tracks
        $inst setLocation $new_x $y
        claim $tracks
        set kept {}
        foreach span $spans($y) {
            if {[lindex $span 2] ne $name} {
                lappend kept $span
            }
        }
        lappend kept [list [expr {$new_x - $pad}] [expr {$new_x + $width + $pad}] $name]
        set spans($y) $kept
        lappend moved_names $name
        lappend displaced $name
    }
    if {![llength $displaced]} {
        puts "Clock trunks: second pass moved no cell"
        return
    }
    set locked {}
    foreach name [dict keys $cell_pins] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set left [expr {[llength $stuck] - [llength $moved_names]}]
    puts "Clock trunks: second pass moved [llength $displaced] cells over other cells, $left left"
}

# TRUNKS FIRST
# Routed among the signals, a trunk finds the Metal4 tracks over its pins
# taken and jogs on Metal3 to the next free one (run 18: 848 shapes). Routed
# alone on all layers it still jogs, where the global router's Metal4 run lies
# in the gcell next to the pin (524 shapes). Every trunk that has no wire is
# therefore routed before the other nets, alone and on Metal4 and Metal5 only,
# so that it can reach a pin only by a via stack (0 shapes on the placement
# of run 17). The other unrouted nets lose their guides for that pass and get
# them back after it.

# Takes the guides of every unrouted net away, apart from the trunks when
# keep_trunks is set. Returns what restore_guides needs.
proc clock_trunks::hold_guides {keep_trunks} {
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {$keep_trunks && [$net getSigType] eq "CLOCK" && [is_trunk $net]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
    }
    return $saved
}

proc clock_trunks::restore_guides {saved} {
    foreach entry $saved {
        lassign $entry net layer via x1 y1 x2 y2 term
        set rect [odb::Rect]
        $rect init $x1 $y1 $x2 $y2
        set guide [odb::dbGuide_create $net $layer $via $rect 0]
        $guide setIsConnectedToTerm $term
    }
}

# Routes the unrouted trunks. A trunk named in a violation loses its wire
# again, to be routed with the signals on every layer (under a supply strap,
# for example). With clear_signals, a routed signal named in a violation with
# a trunk loses its wire too (in the ECO, a signal of the earlier route over a
# trunk pin), so that a second pass can reach that pin. Returns the number of
# trunks that lost their wire.
proc clock_trunks::route_first {drc_report clear_signals args} {
    set block [ord::get_db_block]
    set trunks [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] eq "CLOCK" && ![$net isSpecial] && [is_trunk $net]} {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
            dict set trunks [$net getName] $net
        }
    }
    if {![dict size $trunks]} {
        puts "Clock trunks first: no unrouted trunk"
        return 0
    }
    set saved [hold_guides 1]
    puts "Clock trunks first: [dict size $trunks] trunks, [llength $saved] guides of other nets held back"

    file delete -force $drc_report
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    set status [catch {detailed_route -output_drc $drc_report {*}$args} message]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
    restore_guides $saved
    if {$status} {
        error "clock trunks first: $message"
    }

    set failed [dict create]
    set signals [dict create]
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set lines [split [read $file] "\n"]
        close $file
    } else {
        # The router writes no report when it ends without a violation.
        set lines {}
    }
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
        if {![string match "*srcs:*" $line]} {
            continue
        }
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
        set trunk_seen 0
        foreach name $names {
            if {[dict exists $trunks $name]} {
                dict set failed $name 1
                set trunk_seen 1
            }
        }
        if {$trunk_seen} {
            foreach name $names {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![dict exists $trunks $name] && ![$net isSpecial]} {
                    dict set signals $name $net
                }
            }
        }
    }
    foreach name [dict keys $failed] {
        set net [dict get $trunks $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # A cleared signal keeps the guides of its earlier route.
    set cleared 0
    if {$clear_signals} {
        dict for {name net} $signals {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "Clock trunks first: $violations violations, [dict size $failed] trunks in them lose their wires,\
        $cleared signal wires in them removed"
    return [dict size $failed]
}
