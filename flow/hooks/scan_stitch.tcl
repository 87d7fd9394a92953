# MASTERS AND PORTS
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
if {$lockup_master eq "NULL" || $tie_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan stitch: sg13g2_dllrq_1, sg13g2_tiehi or sg13g2_buf_1 missing from the libraries"
}

proc scan_has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc scan_bterm {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc scan_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc scan_box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_center {inst} {
    return [scan_box_center [$inst getBBox]]
}

proc scan_port_center {bterm} {
    return [scan_box_center [[lindex [$bterm getBPins] 0] getBBox]]
}

proc scan_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# REFUSE A STITCHED DATABASE
# Running twice would chain the flops a second time over the first order, so a
# database that already has a lockup latch or a connected SCD is rejected.
set scan_flops {}
set plain_sequentials {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[scan_has_pins $master {CLK SCD SCE Q}]} {
        lappend scan_flops $inst
    } elseif {[$master getName] eq [$lockup_master getName]} {
        error "scan stitch: lockup latch [$inst getName] exists, the database is already stitched"
    } elseif {![scan_has_pins $master {GCLK}]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend plain_sequentials [$inst getName]
                break
            }
        }
    }
}
if {[llength $plain_sequentials] > 0} {
    error "scan stitch: [llength $plain_sequentials] sequential cells have no scan twin, first [lindex $plain_sequentials 0]"
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched > 0} {
    error "scan stitch: $stitched scan flops already have SCD connected, the database is already stitched"
}
puts "Scan stitch: [llength $scan_flops] scan flops"

# CLOCK DOMAINS
# Each scan flop takes the name of the clock port its CLK pin traces back to,
# through buffers, inverters and clock gates.
proc scan_trace_clock {port net inverted domain_var} {
    upvar 1 $domain_var domain
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[scan_has_pins $master {CLK SCD SCE Q}] && $pin eq "CLK"} {
            if {$inverted} {
                error "scan stitch: [$inst getName] is clocked on the falling edge of $port"
            }
            if {[dict exists $domain [$inst getName]]} {
                error "scan stitch: [$inst getName] is reached from two clocks"
            }
            dict set domain [$inst getName] $port
            continue
        }
        if {[scan_has_pins $master {GCLK}] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[scan_is_buffer $inst] || [string match sg13g2_inv_* [$master getName]]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                set output [$inst findITerm X]
            }
        } else {
            continue
        }
        if {[$output getNet] ne "NULL"} {
            set flip [expr {$inverted ^ [string match sg13g2_inv_* [$master getName]]}]
            scan_trace_clock $port [$output getNet] $flip domain
        }
    }
}

set clock_ports {ahb_hclk core_clk}
set domain [dict create]
foreach port $clock_ports {
    set net [[scan_bterm $block $port] getNet]
    scan_trace_clock $port $net 0 domain
}
set hclk_flops {}
set core_flops {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan stitch: $name is clocked by neither clock port"
    }
    set entry [list $inst {*}[scan_center $inst]]
    if {[dict get $domain $name] eq "ahb_hclk"} {
        lappend hclk_flops $entry
    } else {
        lappend core_flops $entry
    }
}
puts "Scan stitch: [llength $hclk_flops] ahb_hclk flops, [llength $core_flops] core_clk flops"

# SYNCHRONISER FIRST STAGES
# A chain must not end on one, because scan_out would then read a first stage
# and the crossing check fails. They are the stage1 registers of vdi_sync, and
# any flop whose D comes straight from a flop of the other clock.
set first_stages [dict create]
foreach inst $scan_flops {
    set name [$inst getName]
    if {[string match */stage1_q* $name]} {
        dict set first_stages $name 1
        continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
        set source [[$driver getInst] getName]
        if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $name]} {
            dict set first_stages $name 1
        }
    }
}
if {[dict size $first_stages] == 0} {
    error "scan stitch: no synchroniser first stage found"
}
puts "Scan stitch: [dict size $first_stages] synchroniser first stages kept off the chain ends"

# CHAIN LENGTHS
# Lengths differ by one flop at most. Chain 7 takes every ahb_hclk flop and is
# filled up with core_clk flops.
set total [llength $scan_flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set last_chain [expr {$chain_count - 1}]
set lengths [lsort -integer -decreasing $lengths]
set core_targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $last_chain} {
        set count [expr {$count - [llength $hclk_flops]}]
        if {$count < 1} {
            error "scan stitch: [llength $hclk_flops] ahb_hclk flops do not fit one chain"
        }
    }
    lappend core_targets [list $chain $count]
}

# REGIONS
# The core flops are cut into one region a chain by recursive bisection across
# the longer side. The half that holds chain 7 goes to the side of the ahb_hclk
# flops, so the lockup latch bridges a short gap.
set anchor_x 0
set anchor_y 0
foreach entry $hclk_flops {
    set anchor_x [expr {$anchor_x + [lindex $entry 1]}]
    set anchor_y [expr {$anchor_y + [lindex $entry 2]}]
}
if {[llength $hclk_flops] > 0} {
    set anchor_x [expr {$anchor_x / [llength $hclk_flops]}]
    set anchor_y [expr {$anchor_y / [llength $hclk_flops]}]
}

proc scan_bounds {entries} {
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc scan_split {entries targets anchor last_chain} {
    if {[llength $targets] == 1} {
        return [list [lindex $targets 0 0] $entries]
    }
    lassign [scan_bounds $entries] x_min y_min x_max y_max
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]

    set half [expr {[llength $targets] / 2}]
    set low [lrange $targets 0 [expr {$half - 1}]]
    set high [lrange $targets $half end]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] $axis]
    set anchor_low [expr {[lindex $anchor [expr {$axis - 1}]] <= $median}]
    set last_in_low [expr {[lsearch -index 0 $low $last_chain] >= 0}]
    if {$anchor_low != $last_in_low} {
        lassign [list $high $low] low high
    }

    set count 0
    foreach target $low {
        incr count [lindex $target 1]
    }
    return [concat \
        [scan_split [lrange $sorted 0 [expr {$count - 1}]] $low $anchor $last_chain] \
        [scan_split [lrange $sorted $count end] $high $anchor $last_chain]]
}

# SNAKE ORDER
# Bands run along the longer side of a region, about as far apart as
# neighbouring flops. They are taken from the end nearest the start point, and
# each band is walked from its end nearer the flop before.
proc scan_snake {entries start_x start_y} {
    if {[llength $entries] < 2} {
        return $entries
    }
    lassign [scan_bounds $entries] x_min y_min x_max y_max
    set width [expr {max($x_max - $x_min, 1)}]
    set height [expr {max($y_max - $y_min, 1)}]
    if {$width >= $height} {
        set along 1
        set across 2
        set span $height
        set length $width
        set across_min $y_min
        set start_across $start_y
    } else {
        set along 2
        set across 1
        set span $width
        set length $height
        set across_min $x_min
        set start_across $start_x
    }
    set band_count [expr {max(1, round(sqrt([llength $entries] * double($span) / $length)))}]
    set pitch [expr {double($span) / $band_count}]

    set bands [lrepeat $band_count {}]
    foreach entry $entries {
        set band [expr {min($band_count - 1, int(([lindex $entry $across] - $across_min) / $pitch))}]
        lset bands $band [concat [lindex $bands $band] [list $entry]]
    }
    if {$start_across > $across_min + $span / 2} {
        set bands [lreverse $bands]
    }

    set order {}
    set point [list $start_x $start_y]
    foreach band $bands {
        if {[llength $band] == 0} {
            continue
        }
        set band [lsort -integer -index $along $band]
        if {[scan_distance $point [lrange [lindex $band end] 1 2]] < [scan_distance $point [lrange [lindex $band 0] 1 2]]} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set point [lrange [lindex $band end] 1 2]
    }
    return $order
}

# Moves the last flop that is not a synchroniser first stage to the end.
proc scan_safe_end {order first_stages} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $order $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: a chain holds only synchroniser first stages"
    }
    set entry [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $entry]]
}

set regions [scan_split $core_flops $core_targets [list $anchor_x $anchor_y] $last_chain]

# CHAIN ORDER
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [scan_port_center [scan_bterm $block "scan_in\[$chain\]"]] start_x start_y
    set head {}
    if {$chain == $last_chain && [llength $hclk_flops] > 0} {
        set head [scan_snake $hclk_flops $start_x $start_y]
        lassign [lrange [lindex $head end] 1 2] start_x start_y
    }
    set tail [scan_snake [dict get $regions $chain] $start_x $start_y]
    dict set chains $chain [list $head [scan_safe_end $tail $first_stages]]
}

# CHAIN INPUT NET
# Follows an input port through any port buffer to the net the chain starts on.
proc scan_input_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {![scan_is_buffer $inst] || ![$iterm isInputSignal]} {
            break
        }
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$bterm getName]_buffered"]
        }
        set net [$output getNet]
    }
    return $net
}

# Q net of a flop, made when the flop drives nothing yet.
proc scan_output_net {block inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}

# SCAN ENABLE
# scan_replace already put SCE on scan_en. Nets behind a port buffer on
# scan_en count as scan_en too.
set enable_nets [dict create]
set enable_net [[scan_bterm $block scan_en] getNet]
set pending [list $enable_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [scan_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
set enable_connected 0
foreach inst $scan_flops {
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        $iterm connect $enable_net
        incr enable_connected
    } elseif {![dict exists $enable_nets [$net getName]]} {
        error "scan stitch: SCE of [$inst getName] is on [$net getName], not scan_en"
    }
}
puts "Scan stitch: SCE connected on $enable_connected more flops"

# STITCH
set summary {}
set chain_file [expr {[info exists ::env(VDI_SCAN_CHAINS)] ? $::env(VDI_SCAN_CHAINS) : "build/scan/chains.tsv"}]
file mkdir [file dirname $chain_file]
set chain_stream [open $chain_file w]
puts $chain_stream "chain\tposition\tinstance\tclock"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $chains $chain] head tail
    set previous [scan_input_net $block [scan_bterm $block "scan_in\[$chain\]"]]
    set position 0
    set sequence {}
    set point [scan_port_center [scan_bterm $block "scan_in\[$chain\]"]]
    set wire 0

    foreach entry $head {
        set inst [lindex $entry 0]
        incr wire [scan_distance $point [lrange $entry 1 2]]
        set point [lrange $entry 1 2]
        [$inst findITerm SCD] connect $previous
        set previous [scan_output_net $block $inst]
        puts $chain_stream "$chain\t$position\t[$inst getName]\tahb_hclk"
        incr position
    }

    if {[llength $head] > 0} {
        lappend sequence "ahb_hclk [llength $head]" "lockup"

        # The lockup latch is transparent while the launching clock is low, so
        # it holds the last ahb_hclk bit through the high phase and the first
        # core_clk flop can take it at the next edge whatever the clock skew.
        set launch [lindex $head end 0]
        lassign [lrange [lindex $head end] 1 2] x y
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        set reset_net [odb::dbNet_create $block scan_lockup_reset_n]
        [$tie findITerm L_HI] connect $reset_net
        [$latch findITerm RESET_B] connect $reset_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $previous
    }

    foreach entry $tail {
        set inst [lindex $entry 0]
        incr wire [scan_distance $point [lrange $entry 1 2]]
        set point [lrange $entry 1 2]
        [$inst findITerm SCD] connect $previous
        set previous [scan_output_net $block $inst]
        puts $chain_stream "$chain\t$position\t[$inst getName]\tcore_clk"
        incr position
    }
    lappend sequence "core_clk [llength $tail]"

    # SCAN OUTPUT
    # The RTL ties scan_out low. Walk back from the port through its buffers
    # to the tie cell and move the last buffer onto the chain. Where the tie
    # drives the port itself, a port buffer takes its place, as the flow's
    # port buffering would have given an output that was not constant.
    set bterm [scan_bterm $block "scan_out\[$chain\]"]
    incr wire [scan_distance $point [scan_port_center $bterm]]
    set net [$bterm getNet]
    set load $bterm
    set driver [scan_driver $net]
    while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
        set driver [scan_driver $net]
    }
    if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is not tied low, cannot connect chain $chain"
    }
    set tie [$driver getInst]
    if {$load eq $bterm} {
        if {[llength [$net getITerms]] > 1} {
            error "scan stitch: the tie on scan_out\[$chain\] also drives logic"
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
        $buffer setLocation {*}[$tie getLocation]
        $buffer setPlacementStatus PLACED
        odb::dbInst_destroy $tie
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
    } else {
        $load disconnect
        $load connect $previous
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }

    set first [lindex [concat $head $tail] 0 0]
    set last [lindex $tail end 0]
    set wire [expr {round(double($wire) / [$block getDbUnitsPerMicron])}]
    lappend summary [list $chain $position $wire [join $sequence ", "] [$first getName] [$last getName]]
}
close $chain_stream

# SUMMARY
puts [format "%-6s %-7s %-8s %-34s %s" chain length "wire um" clocks "first / last flop"]
set shortest $total
set longest 0
foreach line $summary {
    lassign $line chain length wire sequence first last
    puts [format "%-6s %-7s %-8s %-34s %s" $chain $length $wire $sequence $first]
    puts [format "%-6s %-7s %-8s %-34s %s" "" "" "" "" $last]
    set shortest [expr {min($shortest, $length)}]
    set longest [expr {max($longest, $length)}]
}
if {$longest > 1.1 * $shortest} {
    error "scan stitch: chains of $shortest to $longest flops are not balanced within 10%"
}
puts "Scan stitch: $chain_count chains of $shortest to $longest flops, order in $chain_file"

source flow/hooks/pin_buffers.tcl
