# REGISTER CLOCK PINS ON ROUTED WIRES
# Sign-off holds clock pins to 150 ps at typical. Each register clock pin is
# read at slow on sign-off's extraction, and a buffer that drives one above
# the limit here is sized up one step.
namespace eval clock_pins {}

proc clock_pins::repair {limit} {
    set resized [dict create]
    set left {}
    set checked 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        incr checked
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [dict exists $resized [$driver getName]]} {
            continue
        }
        set target [sram_inputs::stronger [[$driver getMaster] getName] 1]
        if {$target eq ""} {
            lappend left "[get_full_name $pin] [format %.3f $slew]"
            continue
        }
        puts [format "clock pins: %s %.3f ns, %s %s to %s" [get_full_name $pin] $slew \
            [$driver getName] [[$driver getMaster] getName] $target]
        replace_cell [$driver getName] $target
        dict set resized [$driver getName] $target
    }
    puts [format "clock pins: %d register clock pins read against %.3f ns, %d drivers sized up, %d left" \
        $checked $limit [dict size $resized] [llength $left]]
    foreach item $left {
        puts "clock pins: left $item"
    }
}
