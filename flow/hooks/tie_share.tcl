# TIE SHARING
# The floorplan gives every tied pin a tie cell of its own. After global
# placement, pins tied to the same value that lie in one square of the bin
# size share one tie cell, up to the library's fanout limit of 8. The kept
# tie moves to the middle of its loads, and legalisation follows.
set block [ord::get_db_block]
set tie_bin [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set tie_fanout 8
set tie_before 0
set tie_after 0

foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        incr tie_before
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set box [[lindex $loads 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$x / $tie_bin}] [expr {$y / $tie_bin}]" [list $inst [lindex $loads 0] $x $y]
    }

    dict for {key entries} $bins {
        set entries [lsort -integer -index 2 $entries]
        for {set first 0} {$first < [llength $entries]} {incr first $tie_fanout} {
            set group [lrange $entries $first [expr {$first + $tie_fanout - 1}]]
            if {[llength $group] < 2} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 2]
                incr sum_y [lindex $entry 3]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]

            lassign [lindex $group 0] keeper
            set shared [[$keeper findITerm $tie_pin] getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry inst load
                set old [$load getNet]
                $load disconnect
                $load connect $shared
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
            }
            $keeper setLocation $centre_x $centre_y
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        incr tie_after
    }
}
puts "Tie sharing: $tie_before tie cells, $tie_after after sharing"
