# CLOCK TRUNKS
# A trunk net runs from the clock root through the buffer levels and ends on
# buffers or clock gates only. A leaf net reaches a flop, a latch or a macro
# clock pin. Trunks route on Metal4 and Metal5 with double spacing, leaves on
# any layer. The global router applies the clock layer range to nets of type
# CLOCK, so leaves are given type SIGNAL.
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

proc clock_trunks::apply {} {
    set trunks [classify]
    if {![llength $trunks]} {
        error "no clock trunk found; the clock tree is not built"
    }
    create_ndr -name clock_trunk -spacing {Metal4 0.42 Metal5 0.42}
    foreach net $trunks {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    puts "Clock trunks on Metal4 and Metal5: [llength $trunks] nets"
}
