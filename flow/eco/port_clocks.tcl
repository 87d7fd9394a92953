# CLOCKS OF PORT REGISTERS
# Sign-off holds the clock arrival of each register on a port path within
# 500 ps of the mean at every corner (with macros). A register whose arrival
# at slow, on sign-off's extraction, lies more than the margin after the mean
# moves its clock pin to a leaf net of the same ungated tree near it whose
# registers arrive closer to the mean and which has room under the fanout
# limit. The first probe of the trunks-first flow (run 20) put one scan chain
# end 0.569 ns after the mean, behind two trunk nets that run round a macro.
namespace eval port_clocks {}

# The net above a clock net, through one buffer, or "" at a gate, a port or
# a cell that is not a buffer.
proc port_clocks::parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
            return ""
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# The topmost net reached through buffers only.
proc port_clocks::root {net} {
    set seen 0
    while {[set up [parent $net]] ne "" && $seen < 64} {
        set net $up
        incr seen
    }
    return [$net getName]
}

proc port_clocks::driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

proc port_clocks::repair {clock margin reach_um max_fanout} {
    variable moved
    set moved {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]

    # Arrival of every register clock pin of the clock, and the leaf nets.
    set arrival [dict create]
    set leaves [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrival [$inst getName] $time
        dict lappend leaves [[$iterm getNet] getName] $time
    }
    if {![dict size $arrival]} {
        error "port clocks: no register clock pin of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

    # Registers on port paths. The scan inputs are left out: this session
    # times them for hold repair, while sign-off's functional mode holds
    # scan_en low, which leaves no path from them.
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
            lappend inputs $port
        }
    }
    set port_insts [dict create]
    foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
                     [get_fanout -from $inputs -endpoints_only -flat]] {
        if {![$pin is_top_level_port]} {
            dict set port_insts [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }

    set checked 0
    set left 0
    foreach name [dict keys $port_insts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $arrival $name]} {
            continue
        }
        incr checked
        set late [expr {[dict get $arrival $name] - $mean}]
        if {$late <= $margin} {
            continue
        }
        set clock_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set clock_iterm $iterm
            }
        }
        set old_net [$clock_iterm getNet]
        set tree [root $old_net]
        lassign [$inst getLocation] x y
        set best ""
        set best_late $late
        dict for {net_name times} $leaves {
            if {$net_name eq [$old_net getName]} {
                continue
            }
            set net [$block findNet $net_name]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads >= $max_fanout} {
                continue
            }
            set location [driver_location $net]
            if {$location eq ""} {
                continue
            }
            lassign $location dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} {
                continue
            }
            set net_late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            if {abs($net_late) >= abs($best_late) - 0.05 || [root $net] ne $tree} {
                continue
            }
            set best $net
            set best_late $net_late
        }
        if {$best eq ""} {
            puts [format "port clocks: %s %.3f ns after the mean, no leaf net in reach" $name $late]
            incr left
            continue
        }
        puts [format "port clocks: %s %.3f ns after the mean, from %s to %s (%.3f ns)" \
            $name $late [$old_net getName] [$best getName] $best_late]
        $clock_iterm disconnect
        $clock_iterm connect $best
        dict lappend leaves [$best getName] [expr {$mean + $best_late}]
        lappend moved $name
    }
    puts [format "port clocks: mean %.3f ns, %d port registers read, %d moved, %d left" \
        $mean $checked [llength $moved] $left]
}
