# CLOCK INSERTION BY LEAF NET
# Prints the insertion of every register clock pin at one corner, with the
# leaf nets that arrive latest and earliest, so that a stage's log shows what
# sets the spread before routing fixes it.
namespace eval clock_report {
    variable listed 6
}

proc clock_report::leaves {clock corner stage} {
    variable listed
    # At global scope, so that mean_clock_arrival lands there too.
    if {[info commands ::mean_clock_arrival] eq ""} {
        uplevel #0 [list source /opt/signoff/sdc.tcl]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "clock report: $clock has no propagated arrival at $corner"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set times {}
    set nets {}
    dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
            continue
        }
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend times $time
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend nets [$net getName] $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock report %s: %s at %s, %d register pins, insertion %.3f / %.3f / %.3f ns, spread %.3f ns" \
        $stage $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]

    set rows {}
    dict for {net values} $nets {
        set driver ""
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set place ""
        if {$driver ne ""} {
            set box [$driver getBBox]
            set place [format "%s at (%.0f, %.0f)" [$driver getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
        lappend rows [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [llength $values] $net $place]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$listed - 1}]] {
        lassign $row late early count net place
        puts [format "clock report %s: late leaf %s, %d pins, %.3f to %.3f ns, driven by %s" $stage $net $count $early $late $place]
    }
    foreach row [lrange [lsort -real -increasing -index 1 $rows] 0 [expr {$listed - 1}]] {
        lassign $row late early count net place
        puts [format "clock report %s: early leaf %s, %d pins, %.3f to %.3f ns, driven by %s" $stage $net $count $early $late $place]
    }
}
