# SRAM INPUTS ON ROUTED WIRES
# Repair judges a net by its Steiner tree, which can leave an SRAM input over
# its slew limit on the routed wire (u_mask0 A_DIN[15], 0.675 ns against
# 0.595 ns in run 13). Here every SRAM input is read on sign-off's extraction,
# and a buffer or inverter that drives one within the margin of its limit is
# sized up two steps, one step if the slew is within the limit.
namespace eval sram_inputs {
    variable sizes {1 2 4 8 16}
}

proc sram_inputs::stronger {master steps} {
    variable sizes
    if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> family kind size]} {
        return ""
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
        return ""
    }
    set index [expr {min($index + $steps, [llength $sizes] - 1)}]
    set candidate ${family}_[lindex $sizes $index]
    if {$candidate eq $master} {
        return ""
    }
    return $candidate
}

proc sram_inputs::repair {limit margin_percent} {
    set block [ord::get_db_block]
    set threshold [expr {$limit * (1.0 - $margin_percent / 100.0)}]
    set checked 0
    set resized {}
    set left {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            incr checked
            if {$slew eq "" || $slew < $threshold} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            set steps [expr {$slew > $limit ? 2 : 1}]
            set target [expr {$driver eq "" ? "" : [stronger [[$driver getMaster] getName] $steps]}]
            if {$target eq "" || [dict exists $resized [$driver getName]]} {
                lappend left "[get_full_name $pin] [format %.3f $slew]"
                continue
            }
            puts [format "sram inputs: %s %.3f ns, %s %s to %s" [get_full_name $pin] $slew \
                [$driver getName] [[$driver getMaster] getName] $target]
            replace_cell [$driver getName] $target
            dict set resized [$driver getName] $target
        }
    }
    puts [format "sram inputs: %d pins read against %.3f ns, %d drivers sized up, %d left to repair" \
        $checked $threshold [dict size $resized] [llength $left]]
    foreach item $left {
        puts "sram inputs: left $item"
    }
    return [dict keys $resized]
}
