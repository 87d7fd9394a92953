source rules/track_grid.tcl

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc box_text {box} {
    return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {track_grid::microns $value}]]
}

proc side_of {box width height} {
    set sides {}
    if {[$box xMin] == 0} { lappend sides left }
    if {[$box xMax] == $width} { lappend sides right }
    if {[$box yMin] == 0} { lappend sides bottom }
    if {[$box yMax] == $height} { lappend sides top }
    if {![llength $sides]} {
        return "over the block"
    }
    return [join $sides ,]
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
read_lef -library $::env(VIEWS_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL" && [$found getType] eq "BLOCK" && ![$found isFiller]} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL: $::env(VIEWS_LEF) holds no block macro [$block getName]"
    exit 1
}

# OUTLINE
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
if {$width != [$die dx] || $height != [$die dy]} {
    fail "LEF size [track_grid::microns $width] x [track_grid::microns $height] against the die [track_grid::microns [$die dx]] x [track_grid::microns [$die dy]]"
}
if {$origin_x != [$die xMin] || $origin_y != [$die yMin]} {
    fail "LEF origin $origin_x $origin_y against the die's [$die xMin] [$die yMin]"
}
puts [format "size: %.3f x %.3f um" [track_grid::microns $width] [track_grid::microns $height]]

# PORTS
# Every port has its direction, use and shapes exactly as in the database.
set lef_shapes {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text $box]
        }
    }
    dict set lef_shapes [$mterm getName] [lsort $shapes]
}

set placements {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name is missing from the LEF"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "port $name is [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the database"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    if {[lsort $shapes] ne [dict get $lef_shapes $name]} {
        fail "port $name has other shapes in the LEF: [lrange [dict get $lef_shapes $name] 0 2] against [lrange [lsort $shapes] 0 2]"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend placements [list [$bterm getSigType] [[$box getTechLayer] getName] [side_of $box $width $height]] $name
        }
    }
    dict unset lef_shapes $name
}
foreach name [dict keys $lef_shapes] {
    fail "LEF pin $name is no port of the database"
}
dict for {placement names} $placements {
    lassign $placement use layer side
    set names [lsort -unique $names]
    if {$use eq "SIGNAL"} {
        puts "pins: [llength $names] signal ports on $layer, $side edge"
    } else {
        puts "pins: $names on $layer, [llength [dict get $placements $placement]] shapes $side"
    }
}

# TOPMETAL2
# The chip owns TopMetal2 over the block.
set top_shapes 0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
    }
}
if {$top_shapes} {
    fail "$top_shapes shapes on TopMetal2"
}

# SUPPLY STRAPS
# Every Metal4 and Metal5 strap of the database is in the LEF as drawn.
set lef_boxes {}
foreach box [$master getObstructions] {
    dict set lef_boxes [box_text $box] 1
}
set straps 0
set changed {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $track_grid::reserved_layers} {
                continue
            }
            incr straps
            if {![dict exists $lef_boxes [box_text $sbox]]} {
                lappend changed "[$net getName] [box_text $sbox]"
            }
        }
    }
}
if {!$straps} {
    fail "the database has no supply strap on [join $track_grid::reserved_layers { or }] to compare"
}
if {[llength $changed]} {
    fail "[llength $changed] of $straps supply straps are not in the LEF as drawn, first [lindex $changed 0]"
}
puts "supply: $straps straps on [join $track_grid::reserved_layers { and }], [expr {$straps - [llength $changed]}] as drawn"

# SPACING TABLES
# Read from the technology LEF that the chip uses. A spacing rule of another
# kind on these layers stops the check, since it would not be measured.
proc spacing {table width run} {
    lassign $table lengths rows
    set values [lindex $rows 0 1]
    foreach row $rows {
        lassign $row row_width row_values
        if {$width >= $row_width} {
            set values $row_values
        }
    }
    set column 0
    for {set index 0} {$index < [llength $lengths]} {incr index} {
        if {$run >= [lindex $lengths $index]} {
            set column $index
        }
    }
    return [lindex $values $column]
}

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set file [open $tech_lef]
set bodies {}
set name ""
while {[gets $file line] >= 0} {
    regsub {#.*} $line "" line
    if {$name eq "" && [regexp {^LAYER\s+(\S+)} $line -> name]} {
        continue
    }
    if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} {
        set name ""
    } elseif {$name in $track_grid::reserved_layers} {
        dict append bodies $name "$line "
    }
}
close $file

set tables {}
foreach name $track_grid::reserved_layers {
    set rules {}
    if {[dict exists $bodies $name]} {
        foreach statement [split [dict get $bodies $name] ";"] {
            set words [regexp -all -inline {\S+} $statement]
            if {[lsearch -glob $words *SPACING*] >= 0} {
                lappend rules $words
            }
        }
    }
    set words [lindex $rules 0]
    set split [lsearch -exact $words WIDTH]
    if {[llength $rules] != 1 || [lrange $words 0 1] ne {SPACINGTABLE PARALLELRUNLENGTH} || $split < 3} {
        puts "FAIL: spacing rules of $name in $tech_lef not read: $rules"
        puts "LEF FAIL: the reserved tracks cannot be measured"
        exit 1
    }
    set lengths [lmap value [lrange $words 2 [expr {$split - 1}]] {track_grid::dbu $value}]
    set rows {}
    foreach word [lrange $words $split end] {
        if {$word eq "WIDTH"} {
            lappend rows {}
        } else {
            lset rows end [concat [lindex $rows end] [track_grid::dbu $word]]
        }
    }
    set rows [lmap row $rows {
        if {[llength $row] != [llength $lengths] + 1} {
            puts "FAIL: spacing row of $name in $tech_lef not read: $row"
            puts "LEF FAIL: the reserved tracks cannot be measured"
            exit 1
        }
        list [lindex $row 0] [lrange $row 1 end]
    }]
    dict set tables $name [list $lengths $rows]
    puts "spacing: $name by parallel run [lrange $words 2 [expr {$split - 1}]] um, [join [lrange $words $split end]]"
}

# RESERVED TRACKS
# A chip wire on a reserved track keeps the spacing of the table to every
# obstruction and pin shape, at the width of the wider of the two and their
# run side by side. Metal4 lines stop at the macros, whose Metal4 is their
# own, and past a line's end the gap is measured corner to corner.
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half [expr {[track_grid::dbu $track_grid::track_wire] / 2}]

set shapes {}
set obstruction_counts {}
foreach box [$master getObstructions] {
    dict incr obstruction_counts [[$box getTechLayer] getName]
    lappend shapes $box
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
    }
}

set track_counts {}
foreach name $track_grid::reserved_layers {
    set table [dict get $tables $name]
    set vertical [track_grid::is_vertical $name]
    set period [track_grid::dbu [track_grid::reserved_period $name]]
    set widest [tcl::mathfunc::max {*}[concat {*}[lmap row [lindex $table 1] {lindex $row 1}]]]
    set reach [expr {$half + $widest}]
    if {$vertical} {
        lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] across_start across_end along_start along_end
    } else {
        lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] across_start across_end along_start along_end
    }

    # Lines and their spans
    set lines {}
    foreach centre [track_grid::reserved_lines $name [track_grid::microns $across_start] [track_grid::microns $across_end]] {
        set centre [track_grid::dbu $centre]
        set spans [list [list $along_start $along_end]]
        if {$name eq "Metal4"} {
            foreach outline $outlines {
                lassign $outline x1 y1 x2 y2
                if {$centre + $half <= $x1 || $centre - $half >= $x2} {
                    continue
                }
                set cut {}
                foreach span $spans {
                    lassign $span start end
                    if {$y2 <= $start || $y1 >= $end} {
                        lappend cut $span
                        continue
                    }
                    if {$y1 > $start} { lappend cut [list $start $y1] }
                    if {$y2 < $end} { lappend cut [list $y2 $end] }
                }
                set spans $cut
            }
        }
        dict set lines [expr {$centre / $period}] [list $centre $spans]
    }

    # Shapes against the lines
    set faults {}
    set closed {}
    foreach box $shapes {
        if {[[$box getTechLayer] getName] ne $name} {
            continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$name eq "Metal4"} {
            set inside 0
            foreach outline $outlines {
                lassign $outline left bottom right top
                if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
        }
        if {$vertical} {
            lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
        } else {
            lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
        }
        set width [expr {max(min($x2 - $x1, $y2 - $y1), 2 * $half)}]
        set first [expr {int(floor(double($across_low - $reach) / $period))}]
        set last [expr {int(ceil(double($across_high + $reach) / $period))}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $lines $index]} {
                continue
            }
            lassign [dict get $lines $index] centre spans
            set gap [expr {max($across_low - ($centre + $half), ($centre - $half) - $across_high, 0)}]
            foreach span $spans {
                lassign $span start end
                set run [expr {min($along_high, $end) - max($along_low, $start)}]
                if {$run > 0} {
                    set distance $gap
                    set needed [spacing $table $width $run]
                } else {
                    set distance [expr {hypot($gap, $run)}]
                    set needed [spacing $table $width 0]
                }
                if {$run > 0 && $across_low < $centre + $half && $across_high > $centre - $half} {
                    lappend faults "[box_text $box] lies on the reserved track at [track_grid::microns $centre] um"
                } elseif {$distance < $needed} {
                    lappend faults [format "%s is %.3f um from the reserved track at %.2f um, needs %.2f um" \
                        [box_text $box] [track_grid::microns $distance] [track_grid::microns $centre] [track_grid::microns $needed]]
                } else {
                    continue
                }
                dict set closed $index 1
            }
        }
    }
    if {[llength $faults]} {
        fail "$name [dict size $closed] of [dict size $lines] reserved tracks closed, [llength $faults] faults, first [lindex $faults 0]"
    }
    lappend track_counts "$name [expr {[dict size $lines] - [dict size $closed]}] of [dict size $lines]"
}
puts "tracks: [join $track_counts {, }] reserved tracks open to a [format %.2f $track_grid::track_wire] um wire"
dict for {layer count} $obstruction_counts {
    puts "obstructions: $count rectangles on $layer"
}

if {$failures} {
    puts "LEF FAIL: $failures faults in $::env(VIEWS_LEF)"
    exit 1
}
puts "LEF PASS: $::env(VIEWS_LEF)"
