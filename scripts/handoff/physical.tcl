source rules/track_grid.tcl

set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set work $out/work
set parasitics $::env(VIEWS_PARASITICS)

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "die of $database does not start at the origin"
}

# PORT TABLE
# One line a pin shape, for the checks and the integration notes.
proc side_of {box die} {
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides left }
    if {[$box xMax] == [$die xMax]} { lappend sides right }
    if {[$box yMin] == [$die yMin]} { lappend sides bottom }
    if {[$box yMax] == [$die yMax]} { lappend sides top }
    if {![llength $sides]} {
        return inside
    }
    return [join $sides ,]
}

set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}
set table [open $work/ports.tsv w]
puts $table "port\tdirection\tuse\tconnections\tlayer\tside\tx1\ty1\tx2\ty2"
foreach name [lsort -dictionary [dict keys $ports]] {
    set bterm [dict get $ports $name]
    set net [$bterm getNet]
    set connections [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "port [$bterm getName] has no pin shape"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $connections \
                [[$box getTechLayer] getName] [side_of $box $die] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {track_grid::microns $value}]] "\t"]
        }
    }
}
close $table

set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macros [open $work/macros.txt w]
puts $macros [join [lsort -unique $macro_masters] "\n"]
close $macros

# NAMES FOR THE SPEF MAP
set names [open $work/names.txt w]
puts $names "design [$block getName]"
foreach net [$block getNets] {
    puts $names "net [$net getName]"
}
foreach inst [$block getInsts] {
    puts $names "inst [$inst getName]"
}
foreach bterm [$block getBTerms] {
    puts $names "port [$bterm getName]"
}
close $names

# NETLISTS
# Cells without a signal pin (fill) go only into the netlist with supplies.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/garwolin_vdi.v
write_verilog -include_pwr_gnd $out/garwolin_vdi_power.v

# RESERVED TRACKS
# The flow blocks the chip's Metal4 and Metal5 tracks with obstructions one
# chip wire wide. They are taken out before the abstract is written, so that
# the chip's router sees those tracks free. Every other obstruction stays.
set wire [track_grid::dbu $track_grid::track_wire]
set removed 0
set kept 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set reserved 0
    if {$layer in $track_grid::reserved_layers && [$obstruction getInstance] eq "NULL"} {
        set period [track_grid::dbu [track_grid::reserved_period $layer]]
        if {[track_grid::is_vertical $layer]} {
            set low [$box xMin]
            set high [$box xMax]
        } else {
            set low [$box yMin]
            set high [$box yMax]
        }
        set reserved [expr {$high - $low == $wire && ($low + $high) % (2 * $period) == 0}]
    }
    if {$reserved} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    } else {
        incr kept
    }
}
puts "reserved-track obstructions left out: $removed"
puts "other obstructions kept: $kept"

# ABSTRACT
# Cells and their wiring fill Metal1 to Metal3 over the core, so one
# obstruction a layer stands for them there. On Metal4 and Metal5 each track
# that is not reserved gets an obstruction one wire wide, so the chip's
# router can use only the reserved tracks, at the narrow-wire spacing. One
# wide obstruction between two reserved tracks would need the wide-metal
# spacing and close them. TopMetal1 is blocked apart from the supply pins.
# The block's own shapes are written as drawn, since write_abstract_lef's
# default bloat merges the Metal5 straps over the macros.
proc subtract {pieces hole} {
    lassign $hole left bottom right top
    set result {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
            lappend result $piece
            continue
        }
        if {$bottom > $y1} { lappend result [list $x1 $y1 $x2 $bottom] }
        if {$top < $y2} { lappend result [list $x1 $top $x2 $y2] }
        set low [expr {max($y1, $bottom)}]
        set high [expr {min($y2, $top)}]
        if {$left > $x1} { lappend result [list $x1 $low $left $high] }
        if {$right < $x2} { lappend result [list $right $low $x2 $high] }
    }
    return $result
}

set tech [ord::get_db_tech]
set core [$block getCoreArea]
foreach name {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Track obstructions stop one spacing short of every supply strap on their
# layer. write_abstract_lef merges all shapes of a layer before it writes
# them, and an obstruction over the edge of a strap would widen the strap
# (1.40 um drawn, 1.46 um on Metal5). The reserved track beside it would then
# need the wide-metal spacing of 0.24 um with only 0.22 um left. The via
# stacks lie inside the straps.
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $track_grid::reserved_layers} {
                dict lappend straps [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

set track_obstructions 0
set strap_count 0
foreach name $track_grid::reserved_layers {
    set layer [$tech findLayer $name]
    set pitch [track_grid::dbu [track_grid::pitch $name]]
    set vertical [track_grid::is_vertical $name]
    set gap [$layer getSpacing]
    if {$vertical} {
        set length [$die xMax]
        set along_start [$die yMin]
        set along_end [$die yMax]
    } else {
        set length [$die yMax]
        set along_start [$die xMin]
        set along_end [$die xMax]
    }

    set cuts {}
    if {[dict exists $straps $name]} {
        foreach box [dict get $straps $name] {
            lassign $box x1 y1 x2 y2
            if {$vertical} {
                lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
            } else {
                lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
            }
            set first [expr {int(ceil(double($across_low - $wire / 2) / $pitch))}]
            set last [expr {int(floor(double($across_high + $wire / 2) / $pitch))}]
            for {set index $first} {$index <= $last} {incr index} {
                dict lappend cuts $index [list [expr {$along_low - $gap}] [expr {$along_high + $gap}]]
            }
            incr strap_count
        }
    }

    for {set index 1} {$index * $pitch < $length} {incr index} {
        if {$index % $track_grid::reserved_every == 0} {
            continue
        }
        set low [expr {$index * $pitch - $wire / 2}]
        set high [expr {min($index * $pitch + $wire / 2, $length)}]
        set pieces {}
        set start $along_start
        if {[dict exists $cuts $index]} {
            foreach cut [lsort -integer -index 0 [dict get $cuts $index]] {
                lassign $cut cut_low cut_high
                if {$cut_low > $start} {
                    lappend pieces [list $start $cut_low]
                }
                set start [expr {max($start, $cut_high)}]
            }
        }
        if {$start < $along_end} {
            lappend pieces [list $start $along_end]
        }
        foreach piece $pieces {
            lassign $piece start end
            if {$vertical} {
                odb::dbObstruction_create $block $layer $low $start $high $end
            } else {
                odb::dbObstruction_create $block $layer $start $low $end $high
            }
            incr track_obstructions
        }
    }
}
puts "obstructions on tracks that are not reserved: $track_obstructions, stopped short of $strap_count supply straps"

set layer [$tech findLayer TopMetal1]
set clearance [$layer getSpacing]
set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                set pieces [subtract $pieces [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]]
            }
        }
    }
}
foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
}
write_abstract_lef -bloat_factor 0 $out/garwolin_vdi.lef

# PARASITICS
# The flow's set_layer_rc leaves 2 ohm a cut in the database, a tenth of the
# technology LEF's figure, so the LEF's cut resistances are restored first.
set spef $work/garwolin_vdi.spef
if {$parasitics eq "extract"} {
    set tech_lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    set name ""
    while {[gets $tech_lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            continue
        }
        if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        }
        if {$name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {[$layer getType] eq "CUT"} {
                $layer setResistance $ohms
                puts "cut resistance $name: $ohms ohm"
            }
        }
    }
    close $tech_lef

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
} elseif {$parasitics eq "estimate"} {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro [lsort -unique $macro_masters] {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    error "VIEWS_PARASITICS must be extract or estimate, not $parasitics"
}

if {![file exists $spef]} {
    error "no SPEF written: the database has no routed wires"
}
# The name map ahead of the first net passes 1 MB at this size, so the file
# is read line by line up to the first net.
set file [open $spef]
set nets 0
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set nets 1
        break
    }
}
close $file
if {!$nets} {
    error "$spef holds no net: the database has no routed wires"
}
puts "parasitics ($parasitics) written to $spef"
