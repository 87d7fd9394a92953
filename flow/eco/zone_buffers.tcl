# BUFFERS BY ZONE ON NETS ROUND THE MACROS
# Repair judges a net by its Steiner tree, which crosses the macros, while the
# routed net goes round them: the AHB write data of run 08 read 0.9 pF on a
# 7 mm route between strips 1.4 mm apart, and repair left it as it was. On a
# net that breaks a slew, load or fanout limit, the loads are grouped by zone
# (the central band, or a strip between two macros of a stack). Each zone
# away from the driver gets a buffer among its loads, and a strong buffer at
# the driver feeds them.
namespace eval zone_buffers {
    variable zone_master sg13g2_buf_4
    variable root_master sg13g2_buf_8
    variable column_margin 20.0   ;# um beyond a macro stack that still counts as its strip
}

# Macro stacks as {x_min x_max {y_max of each macro, sorted}}.
proc zone_buffers::columns {} {
    set stacks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend stacks "[$box xMin] [$box xMax]" [$box yMax]
    }
    set result {}
    dict for {span tops} $stacks {
        lappend result [list {*}$span [lsort -integer $tops]]
    }
    return $result
}

# A pin's zone, from the pin shape. A macro pin counts just outside the
# macro edge that it lies on.
proc zone_buffers::zone {iterm columns margin} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        if {abs([$box yMax] - [$outline yMax]) < abs([$box yMin] - [$outline yMin])} {
            set y [expr {[$outline yMax] + 1}]
        } else {
            set y [expr {[$outline yMin] - 1}]
        }
    }
    set index 0
    foreach column $columns {
        lassign $column left right tops
        if {$x >= $left - $margin && $x <= $right + $margin} {
            set gap 0
            foreach top $tops {
                if {$y > $top} {
                    incr gap
                }
            }
            return "stack$index/$gap"
        }
        incr index
    }
    return centre
}

proc zone_buffers::violating_nets {report} {
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    close $file
    return [dict values $nets]
}

proc zone_buffers::repair {report} {
    variable zone_master
    variable root_master
    variable column_margin
    set block [ord::get_db_block]
    set db [ord::get_db]
    set margin [expr {round($column_margin * [$block getDbUnitsPerMicron])}]
    set columns [columns]
    set added 0
    set count 0
    foreach net [violating_nets $report] {
        set driver ""
        set loads [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                dict lappend loads [zone $iterm $columns $margin] $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set home [zone $driver $columns $margin]
        set remote [dict remove $loads $home]
        if {![dict size $remote]} {
            continue
        }

        # Strong buffer beside the driver
        set name "zone_buffer_$::env(FLOW_VARIANT)_$count"
        incr count
        set root [odb::dbInst_create $block [$db findMaster $root_master] $name]
        set box [[$driver getInst] getBBox]
        $root setLocation [$box xMax] [$box yMin]
        $root setPlacementStatus PLACED
        set trunk [odb::dbNet_create $block "${name}_net"]
        [$root findITerm A] connect $net
        [$root findITerm X] connect $trunk
        incr added
        if {[dict exists $loads $home]} {
            foreach iterm [dict get $loads $home] {
                $iterm disconnect
                $iterm connect $trunk
            }
        }

        # One buffer among the loads of each remote zone
        dict for {zone iterms} $remote {
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                set pin [$iterm getBBox]
                incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            }
            set name "zone_buffer_$::env(FLOW_VARIANT)_$count"
            incr count
            set buffer [odb::dbInst_create $block [$db findMaster $zone_master] $name]
            $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm A] connect $trunk
            [$buffer findITerm X] connect $branch
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $branch
            }
            incr added
        }
        puts "zone buffers: [$net getName] from $home to [join [dict keys $remote] {, }]"
    }
    puts "zone buffers: $added added"
    return $added
}
