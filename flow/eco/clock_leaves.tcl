# CLOCK LEAVES ACROSS A MACRO
# A leaf net whose registers lie across a macro from its buffer runs round
# the macro on the signal layers. If every load of the buffer is a register
# across, the buffer moves to them. Otherwise a second buffer of the same
# kind is placed among the registers across and drives them.
namespace eval clock_leaves {
    variable moved_names {}
    variable added_names {}
}

proc clock_leaves::centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_leaves::macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# A macro lies between the two points when its rows separate them and its
# width covers one of them, so that the wire must go round it.
proc clock_leaves::across {from to boxes} {
    lassign $from x1 y1
    lassign $to x2 y2
    foreach box $boxes {
        lassign $box left bottom right top
        if {$bottom > min($y1, $y2) && $top < max($y1, $y2)
            && (($x1 > $left && $x1 < $right) || ($x2 > $left && $x2 < $right))} {
            return 1
        }
    }
    return 0
}

# Clock pins of flops and latches. Clock gates are not leaves.
proc clock_leaves::is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
        return 0
    }
    return [expr {[lsearch -exact {CLK GATE GATE_N} [[$iterm getMTerm] getName]] >= 0}]
}

# Buffers of the tree that drive register clock pins, as
# {buffer {register clock pins} {number of loads}}.
proc clock_leaves::leaves {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set sinks {}
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {[is_register_clock $iterm]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            lappend found [list $inst $sinks $loads]
        }
    }
    return $found
}

proc clock_leaves::mean_point {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Moves or adds buffers; returns the number of leaves changed.
proc clock_leaves::repair {} {
    variable moved_names
    variable added_names
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set changed 0
    foreach leaf [leaves] {
        lassign $leaf buffer sinks loads
        set driver [centre $buffer]
        set far {}
        foreach iterm $sinks {
            if {[across $driver [centre [$iterm getInst]] $boxes]} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            continue
        }
        lassign [mean_point $far] x y
        set width [[$buffer getMaster] getWidth]
        if {[llength $far] == $loads} {
            $buffer setLocation [expr {$x - $width / 2}] $y
            lappend moved_names [$buffer getName]
            puts "clock leaves: [$buffer getName] moved to its [llength $sinks] registers"
        } else {
            set index [llength $added_names]
            set name "clkbuf_$::env(FLOW_VARIANT)_$index"
            set added [odb::dbInst_create $block [$buffer getMaster] $name]
            $added setLocation [expr {$x - $width / 2}] $y
            $added setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$added findITerm A] connect [[$buffer findITerm X] getNet]
            [$added findITerm X] connect $net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $net
            }
            lappend added_names $name
            puts "clock leaves: $name takes [llength $far] of the [llength $sinks] registers of [$buffer getName]"
        }
        incr changed
    }
    return $changed
}

# CLOCK FANOUT
# The tree builder left two root buffers with 16 loads each (clkbuf_0_ahb_hclk
# and clkbuf_0_u_moments/clk_e6, run 29), over the library's limit of 8. Such
# a buffer keeps the loads nearest to it, and copies of it, fed from its own
# input, take the rest in groups of 8 by distance. Antenna diodes are not
# loads, as in sign-off's count. Returns the copies.
proc clock_leaves::split_fanout {limit} {
    variable added_names
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit || $driver eq ""} {
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
        if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
            puts "clock fanout: [$net getName] has [llength $loads] loads behind [$driver getName], which is no buffer"
            continue
        }
        lassign [centre $driver] driver_x driver_y
        set ranked {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set ranked [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
        set input [[$driver findITerm A] getNet]
        for {set first $limit} {$first < [llength $ranked]} {incr first $limit} {
            set group [lrange $ranked $first [expr {$first + $limit - 1}]]
            set name "clkbuf_$::env(FLOW_VARIANT)_fanout_[llength $copies]"
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            lassign [mean_point $group] x y
            $copy setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block "${name}_net"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            lappend copies $name
            lappend added_names $name
            puts "clock fanout: $name takes [llength $group] of the [llength $loads] loads of [$driver getName]"
        }
    }
    return $copies
}
