# PADDING SITES DURING ANTENNA REPAIR
# Antenna repair ignores placement padding when it places its cells. One-site
# filler cells hold every padding site while it runs, and are removed after.
namespace eval padding_keepers {
    variable keepers {}
    variable keeper_master sg13g2_fill_1
}

# Placed row cells by row, as {x_min x_max inst}, sorted by x.
proc padding_keepers::row_cells {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

proc padding_keepers::site_width {} {
    return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# Antenna cells that stand in the padding site of a padded cell are removed
# with their connections. Returns the number removed.
proc padding_keepers::remove_crowding_diodes {padded_masters} {
    set site [site_width]
    set doomed {}
    dict for {y cells} [row_cells] {
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] low high inst
            if {[lsearch -exact $padded_masters [[$inst getMaster] getName]] < 0} {
                continue
            }
            foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {$neighbour < 0 || $neighbour >= $count} {
                    continue
                }
                lassign [lindex $cells $neighbour] other_low other_high other
                if {![string match *antenna* [[$other getMaster] getName]]} {
                    continue
                }
                if {$other_high > $low - $site && $other_low < $high + $site} {
                    lappend doomed $other
                }
            }
        }
    }
    set doomed [lsort -unique $doomed]
    foreach inst $doomed {
        odb::dbInst_destroy $inst
    }
    return [llength $doomed]
}

# A keeper goes on each free padding site of every padded cell.
proc padding_keepers::place {padded_masters} {
    variable keepers
    variable keeper_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $keeper_master]
    set site [site_width]
    set orients [dict create]
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set orients [$box yMin] [$row getOrient]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set taken [dict create]
    dict for {y cells} [row_cells] {
        foreach cell $cells {
            lassign $cell low high inst
            for {set x $low} {$x < $high} {incr x $site} {
                dict set taken "$x $y" 1
            }
        }
    }

    dict for {y cells} [row_cells] {
        foreach cell $cells {
            lassign $cell low high inst
            if {[lsearch -exact $padded_masters [[$inst getMaster] getName]] < 0} {
                continue
            }
            foreach x [list [expr {$low - $site}] $high] {
                if {[dict exists $taken "$x $y"]} {
                    continue
                }
                set inside 0
                foreach span [dict get $spans $y] {
                    if {$x >= [lindex $span 0] && $x + $site <= [lindex $span 1]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    continue
                }
                set keeper [odb::dbInst_create $block $master "padding_keeper_[llength $keepers]"]
                $keeper setOrient [dict get $orients $y]
                $keeper setLocation $x $y
                $keeper setPlacementStatus FIRM
                lappend keepers $keeper
                dict set taken "$x $y" 1
            }
        }
    }
    global_connect
    puts "padding keepers: [llength $keepers] sites held"
}

proc padding_keepers::release {} {
    variable keepers
    foreach keeper $keepers {
        odb::dbInst_destroy $keeper
    }
    puts "padding keepers: [llength $keepers] removed"
    set keepers {}
}
