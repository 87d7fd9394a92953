# BUFFERS AT MACRO PINS
# A macro pin that breaks a slew or load limit itself, as the violators report
# lists it, gets a buffer just outside the macro edge: an output pin then
# drives only the short wire to a strong buffer, and an input pin gets a sharp
# edge. Run 30 buffered every macro pin whose net reached another zone (see
# zone_buffers.tcl), 27 pins of which 3 broke a limit; the placement's pin
# buffers now keep the SRAM inputs' nets short.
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

# True when another pin of the net lies in another zone than the macro pin
# (the placement's pin buffers, flow/hooks/pin_buffers.tcl).
proc macro_pin_buffers::remote {iterm columns margin} {
    set home [zone_buffers::zone $iterm $columns $margin]
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [zone_buffers::zone $other $columns $margin] ne $home} {
            return 1
        }
    }
    return 0
}

# Pin names that a report_check_types -violators -format end report lists.
proc macro_pin_buffers::listed_pins {report} {
    set pins [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            dict set pins [string map {\\ ""} $name] 1
        }
    }
    close $file
    return $pins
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
proc macro_pin_buffers::repair {report} {
    variable input_master
    variable output_master
    variable clearance
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gap [expr {round($clearance * [$block getDbUnitsPerMicron])}]
    set listed [listed_pins $report]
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
            set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $listed $name] || [tied $net]} {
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
