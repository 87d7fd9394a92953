# CLOCK TRUNKS
# A trunk net runs from the clock root through the buffer levels and ends on
# buffers or clock gates only. A leaf net reaches a flop, a latch or a macro
# clock pin. Trunks route on Metal4 and Metal5, leaves on any layer. The
# global router applies the clock layer range to nets of type CLOCK, so leaves
# are given type SIGNAL.
namespace eval clock_trunks {}

proc clock_trunks::is_trunk {net} {
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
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
        incr loads
    }
    return [expr {$loads > 0}]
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
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_trunk $net]
            || ([llength $only] && [lsearch -exact $only [$net getName]] < 0)} {
            continue
        }
        set windows [pin_windows $net $margin]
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
    puts "Clock trunks: $clipped guides below Metal4 cut down to the pins"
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
    foreach net $trunks {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
    puts "Clock trunks on Metal4 and Metal5: [llength $trunks] nets"
    return $trunks
}
