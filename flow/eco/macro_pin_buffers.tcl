# BUFFERS AT MACRO PINS
# Global placement put part of each accumulator datapath behind its macro, so
# that a pin net runs round the macro (1.2 to 1.4 mm in run 08), and a mask
# address register of run 11 sat two macros away from its pin (2.3 mm). A
# buffer in front of a pin whose net reaches another zone (see
# zone_buffers.tcl) keeps the long wire off the macro pin: an input pin gets a
# sharp edge, and an output pin drives only the short wire to the buffer.
namespace eval macro_pin_buffers {
    variable input_master sg13g2_buf_2
    variable output_master sg13g2_buf_8
    variable clearance 6.0    ;# um from the pin edge, inside the row cut
}

proc macro_pin_buffers::pin_on_top {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    return [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])}]
}

# True when another pin of the net lies in another zone than the macro pin.
proc macro_pin_buffers::remote {iterm columns margin} {
    set home [zone_buffers::zone $iterm $columns $margin]
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [zone_buffers::zone $other $columns $margin] ne $home} {
            return 1
        }
    }
    return 0
}

proc macro_pin_buffers::tied {net} {
    foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Returns the names of the buffers added.
proc macro_pin_buffers::repair {} {
    variable input_master
    variable output_master
    variable clearance
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gap [expr {round($clearance * [$block getDbUnitsPerMicron])}]
    set margin [expr {round($zone_buffers::column_margin * [$block getDbUnitsPerMicron])}]
    set columns [zone_buffers::columns]
    set added {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![remote $iterm $columns $margin] || [tied $net]} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {[pin_on_top $inst $iterm] ? [$box yMax] + $gap : [$box yMin] - $gap}]
            set output [$iterm isOutputSignal]
            set master [$db findMaster [expr {$output ? $output_master : $input_master}]]
            set name "macro_pin_buffer_$::env(FLOW_VARIANT)_[llength $added]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set short [odb::dbNet_create $block "${name}_net"]
            $iterm disconnect
            $iterm connect $short
            if {$output} {
                [$buffer findITerm A] connect $short
                [$buffer findITerm X] connect $net
            } else {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $short
            }
            lappend added $name
        }
    }
    puts "macro pin buffers: [llength $added] added"
    return $added
}
