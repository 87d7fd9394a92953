source rules/track_grid.tcl

# SIGNAL LAYERS
# One grid for Metal1 to Metal5, on the cells' pin pitch in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_grid::pitch_x \
        -y_offset 0 -y_pitch $track_grid::pitch_y
}

make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# RESERVED TRACKS
# Rebuild the preferred direction of Metal4 and Metal5 as four interleaved
# patterns, so that the router has no track on the chip's reserved ones.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer_name $track_grid::reserved_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set old_grid [$block findTrackGrid $layer]
    odb::dbTrackGrid_destroy $old_grid
    set grid [odb::dbTrackGrid_create $block $layer]

    set pitch [track_grid::dbu [track_grid::pitch $layer_name]]
    set period [expr {$pitch * $track_grid::reserved_every}]
    if {[track_grid::is_vertical $layer_name]} {
        set length [$die dx]
    } else {
        set length [$die dy]
    }
    for {set slot 1} {$slot < $track_grid::reserved_every} {incr slot} {
        set origin [expr {$slot * $pitch}]
        set count [expr {($length - $origin) / $period + 1}]
        if {[track_grid::is_vertical $layer_name]} {
            $grid addGridPatternX $origin $count $period
        } else {
            $grid addGridPatternY $origin $count $period
        }
    }

    set cross_pitch [track_grid::dbu [expr {[track_grid::is_vertical $layer_name] ? $track_grid::pitch_y : $track_grid::pitch_x}]]
    if {[track_grid::is_vertical $layer_name]} {
        $grid addGridPatternY 0 [expr {[$die dy] / $cross_pitch + 1}] $cross_pitch
    } else {
        $grid addGridPatternX 0 [expr {[$die dx] / $cross_pitch + 1}] $cross_pitch
    }
}
