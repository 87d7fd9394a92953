# TRACK GRID
# Routing tracks, reserved tracks and power straps all derive from these
# numbers. Coordinates count from the die origin.
namespace eval track_grid {
    variable pitch_x 0.48          ;# vertical tracks: Metal2, Metal4
    variable pitch_y 0.42          ;# horizontal tracks: Metal1, Metal3, Metal5
    variable reserved_every 5      ;# every fifth Metal4 and Metal5 track is the chip's
    variable reserved_layers {Metal4 Metal5}
    variable rail_pitch 3.78       ;# nine Metal5 tracks
    variable strap_width 1.40      ;# widest strap that keeps 0.24 um to a reserved wire
    variable track_wire 0.20       ;# width of a chip wire on a reserved track
}

proc track_grid::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc track_grid::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc track_grid::is_vertical {layer} {
    return [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
}

proc track_grid::pitch {layer} {
    variable pitch_x
    variable pitch_y
    return [expr {[is_vertical $layer] ? $pitch_x : $pitch_y}]
}

# Distance between two reserved tracks of a layer, in microns.
proc track_grid::reserved_period {layer} {
    variable reserved_every
    return [expr {$reserved_every * [pitch $layer]}]
}

# Centre lines of the reserved tracks of a layer between two coordinates.
proc track_grid::reserved_lines {layer low high} {
    set period [dbu [reserved_period $layer]]
    set first [expr {int(ceil(double([dbu $low]) / $period))}]
    set last [expr {int(floor(double([dbu $high]) / $period))}]
    set lines {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend lines [microns [expr {$index * $period}]]
    }
    return $lines
}

# pdngen offset of a strap whose centre lies midway between two reserved
# tracks, counted from the start of the grid area. pdngen places the centre
# of the first strap at the offset.
proc track_grid::strap_offset {layer area_start {gap 0}} {
    set period [dbu [reserved_period $layer]]
    set start [dbu $area_start]
    set centre [expr {(int(ceil(double($start) / $period)) + $gap) * $period + $period / 2}]
    return [microns [expr {$centre - $start}]]
}
