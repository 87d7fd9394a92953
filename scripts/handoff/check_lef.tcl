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

# RESERVED TRACKS
# A chip wire on a reserved Metal5 track, or on a reserved Metal4 track
# outside the macros, must keep the layer's minimum spacing to every
# obstruction.
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half [expr {[track_grid::dbu $track_grid::track_wire] / 2}]
set obstruction_counts {}
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstruction_counts $layer
    if {$layer ni $track_grid::reserved_layers} {
        continue
    }
    set period [track_grid::dbu [track_grid::reserved_period $layer]]
    set reach [expr {$half + [[$box getTechLayer] getSpacing]}]
    if {[track_grid::is_vertical $layer]} {
        set low [expr {[$box xMin] - $reach}]
        set high [expr {[$box xMax] + $reach}]
    } else {
        set low [expr {[$box yMin] - $reach}]
        set high [expr {[$box yMax] + $reach}]
    }
    set line [expr {int(floor(double($low) / $period) + 1) * $period}]
    if {$line >= $high} {
        continue
    }
    if {$layer eq "Metal4"} {
        set inside 0
        foreach outline $outlines {
            lassign $outline x1 y1 x2 y2
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
    }
    dict lappend covered $layer [box_text $box]
}
dict for {layer boxes} $covered {
    fail "[llength $boxes] $layer obstructions come too close to a reserved track, first [lindex $boxes 0]"
}
dict for {layer count} $obstruction_counts {
    puts "obstructions: $count rectangles on $layer"
}

if {$failures} {
    puts "LEF FAIL: $failures faults in $::env(VIEWS_LEF)"
    exit 1
}
puts "LEF PASS: $::env(VIEWS_LEF)"
