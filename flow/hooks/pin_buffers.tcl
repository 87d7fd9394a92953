source flow/eco/zone_buffers.tcl
source flow/eco/macro_pin_buffers.tcl
source flow/hooks/macro_plan.tcl

namespace eval pin_buffers {
    variable pin_master sg13g2_buf_4
    variable zone_master sg13g2_buf_4
    variable hub_master sg13g2_buf_8
    variable share_span 60.0        ;# um, widest spread of the pins that share a buffer
    variable entry_clearance 10.0   ;# um into the central band beyond a stack's zone margin
    variable far_driver 200.0       ;# um from the pin, for a driver in the same zone
}

proc pin_buffers::centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_buffers::middle {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc pin_buffers::driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "pin buffers: [$net getName] has [llength $drivers] cell drivers, expected one"
    }
    return [lindex $drivers 0]
}

# A buffer centred on x y takes its input from net and drives the loads.
# Returns the new output net. Its supply pins are left to the global_connect
# after detailed placement, like those of the scan cells.
proc pin_buffers::insert {name master_name x y net loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "pin buffers: no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $output eq "NULL"} {
        error "pin buffers: $name or its net exists already"
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [zone_buffers::columns]
set margin [expr {round($zone_buffers::column_margin * $dbu)}]

# REFUSE A BUFFERED DATABASE
foreach inst [$block getInsts] {
    if {[string match pinbuf_* [$inst getName]]} {
        error "pin buffers: [$inst getName] exists, the database is already buffered"
    }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "pin buffers: [llength $macros] SRAM macros found, the floorplan has eight"
}

# WRITE DATA NETS
set wdata_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
    set net [$block findNet [format {access_wdata\[%d\]} $bit]]
    if {$net eq "NULL"} {
        error "pin buffers: no net access_wdata\[$bit\]"
    }
    set driver [pin_buffers::driver $net]
    if {![string match u_cdc/* [[$driver getInst] getName]]} {
        error "pin buffers: access_wdata\[$bit\] is driven by [[$driver getInst] getName], not the crossing"
    }
    lappend wdata_nets $net
}

# SRAM INPUTS
# A pin whose net reaches another zone, at its driver or at any other load,
# gets a buffer in its pin strip just outside the row cut. Other loads count
# because scan stitching chains a register in front of the pins to one behind
# the macro, and that wire goes round the macro. A driver in the same zone but
# more than 200 um along the strip counts too: such mask data pins read up to
# 0.565 ns of slew on sign-off's extraction against a limit of 0.595 ns (run
# 25). Pins of one macro on one net share a buffer while they lie within the
# share span.
set pin_height [[[ord::get_db] findMaster $pin_buffers::pin_master] getHeight]
set halo [expr {round($macro_plan::halo * $dbu)}]
set span [expr {round($pin_buffers::share_span * $dbu)}]
set far [expr {round($pin_buffers::far_driver * $dbu)}]
set pin_nets {}
set pin_count 0
foreach macro $macros {
    set groups [dict create]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "A_CLK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pin buffers: [$macro getName]/[$mterm getName] is unconnected"
        }
        set driver [pin_buffers::driver $net]
        if {[macro_pin_buffers::tied $net]} {
            continue
        }
        if {[zone_buffers::zone $iterm $columns $margin] eq "centre"} {
            error "pin buffers: [$macro getName]/[$mterm getName] lies in no strip of a macro stack"
        }
        lassign [pin_buffers::centre $driver] driver_x driver_y
        lassign [pin_buffers::centre $iterm] pin_x pin_y
        set reach [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {[macro_pin_buffers::remote $iterm $columns $margin] || $reach > $far} {
            dict lappend groups $net [list $iterm $pin_x $pin_y]
        }
    }

    set box [$macro getBBox]
    set added 0
    dict for {net entries} $groups {
        set clusters {}
        set cluster {}
        foreach entry [lsort -integer -index 1 $entries] {
            if {[llength $cluster] && [lindex $entry 1] - [lindex $cluster 0 1] > $span} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $entry
        }
        lappend clusters $cluster

        foreach cluster $clusters {
            set iterms [lmap entry $cluster {lindex $entry 0}]
            lassign [pin_buffers::middle $iterms] x pin_y
            if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
                set y [expr {[$box yMax] + $halo + $pin_height / 2}]
            } else {
                set y [expr {[$box yMin] - $halo - $pin_height / 2}]
            }
            pin_buffers::insert pinbuf_$pin_count $pin_buffers::pin_master $x $y $net $iterms
            incr pin_count
            incr added
        }
        dict set pin_nets $net 1
    }
    puts "pin buffers: [$macro getName] [dict size $groups] nets, $added buffers"
}

# WRITE DATA TO THE MASK MACROS
# Each access_wdata bit runs from the AHB crossing at the top left to the pin
# registers of all four mask macros. The repair buffers that global placement
# put on these nets were sized on Steiner trees across the accumulator stack,
# so they are taken out first. Every far zone then gets a buffer among its
# loads. The buffer of the central band, or one at the band's edge beside the
# driver, feeds the other far zones, so that a wire enters a strip only from
# the open band and never runs across a stack.
set entry [expr {round(($zone_buffers::column_margin + $pin_buffers::entry_clearance) * $dbu)}]
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set wdata_buffers 0
set removed 0
foreach net $wdata_nets {
    set driver [pin_buffers::driver $net]

    # Repair buffers out
    while 1 {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {![llength $buffers]} {
            break
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]]} {
                error "pin buffers: [$buffer getName] on [$net getName] drives a port"
            }
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    $load disconnect
                    $load connect $net
                }
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }

    # Loads by zone
    set home [zone_buffers::zone $driver $columns $margin]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [zone_buffers::zone $iterm $columns $margin] $iterm
        }
    }
    set remote [dict remove $loads $home]
    if {![dict size $remote]} {
        error "pin buffers: [$net getName] has no loads outside $home"
    }

    # Central band
    set feed $net
    if {$home ne "centre"} {
        if {[dict exists $remote centre]} {
            set centre_loads [dict get $remote centre]
            lassign [pin_buffers::middle $centre_loads] x y
        } else {
            set centre_loads {}
            lassign [pin_buffers::centre $driver] x y
            foreach column $columns {
                lassign $column left right
                if {$x >= $left - $margin && $x <= $right + $margin} {
                    set x [expr {$left < $core_centre ? $right + $entry : $left - $entry}]
                    break
                }
            }
        }
        set feed [pin_buffers::insert pinbuf_wdata_$wdata_buffers $pin_buffers::hub_master $x $y $net $centre_loads]
        incr wdata_buffers
        set remote [dict remove $remote centre]
    }

    # Far strips
    dict for {zone iterms} $remote {
        lassign [pin_buffers::middle $iterms] x y
        pin_buffers::insert pinbuf_wdata_$wdata_buffers $pin_buffers::zone_master $x $y $feed $iterms
        incr wdata_buffers
    }
}

puts "pin buffers: [dict size $pin_nets] SRAM input nets buffered with $pin_count buffers, $wdata_buffers wdata buffers on [llength $wdata_nets] nets, $removed repair buffers removed from them"
