read_db $::env(VDI_SYNTH_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

array set count {}
array set area {}
array set copies {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set path [split [$inst getName] /]
    set copy [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    regsub -all {\\} $copy {} copy
    regsub {\[\d+\]} $copy {[*]} unit
    set copies($unit,$copy) 1

    # ABC's buffers are counted apart, since the floorplan removes them.
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set kind buffers
    } else {
        set kind cells
        set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
        set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
            incr count($unit,flops)
        }
    }
    incr count($unit,$kind)
}

set units [lsort -unique [lmap key [array names area] {set key}]]
set rows {}
foreach unit $units {
    set row [list $unit [llength [array names copies [string map {* \\* [ \\[ ] \\]} $unit],*]]]
    foreach kind {cells flops} {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    lappend row $area($unit)
    foreach kind {buffers macros} {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    lappend rows $row
}

puts [format "%-22s %6s %8s %7s %12s %8s %6s" unit copies cells flops area_um2 buffers macros]
set totals {0 0 0.0 0 0}
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "%-22s %6d %8d %7d %12.0f %8d %6d" {*}$row]
    set totals [lmap total $totals value [lrange $row 2 end] {expr {$total + $value}}]
}
puts [format "%-22s %6s %8d %7d %12.0f %8d %6d" total "" {*}$totals]
