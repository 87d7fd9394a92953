# GUIDES OF A TRUNK WITH REGISTER PINS
# The global router takes its clock layer range only for a net that drives
# tree cells alone: a trunk that also drives register or macro clock pins gets
# guides on Metal1 to Metal3 like a signal, and in an ECO session the
# incremental router does not route a net again whose pins did not change
# (it reported 0 nets rerouted). The detailed router, kept to Metal4 and Metal5
# for the trunks and routing off its guides among the wires of a routed
# database, then searched for over half an hour. Such a trunk is therefore
# given guides here, in whole gcells: a Metal5 spine along the gcell row of
# the median pin, a Metal4 rib from each pin's gcell to the spine, and a
# stack of Metal1 to Metal3 guides in each pin's gcell, which
# clock_trunks::clip_guides then cuts down to the pin.
namespace eval trunk_guides {}

proc trunk_guides::has_trunk_layers {net} {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {Metal4 Metal5}} {
            return 1
        }
    }
    return 0
}

proc trunk_guides::add {net layer_name x1 y1 x2 y2 to_term} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $layer $rect 0]
    $guide setIsConnectedToTerm $to_term
}

# Replaces the guides of the net. Returns the number of guides written.
proc trunk_guides::make {net} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set origin_x [lindex $xs 0]
    set origin_y [lindex $ys 0]
    set die [$block getDieArea]

    set cells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set gx [expr {$origin_x + (($cx - $origin_x) / $pitch_x) * $pitch_x}]
        set gy [expr {$origin_y + (($cy - $origin_y) / $pitch_y) * $pitch_y}]
        lappend cells [list $gx $gy]
    }
    if {[llength $cells] < 2} {
        return 0
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set rows [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set spine_y [lindex $rows [expr {[llength $rows] / 2}]]
    set columns [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set x_low [lindex $columns 0]
    set x_high [expr {min([lindex $columns end] + $pitch_x, [$die xMax])}]
    set count 0
    add $net Metal5 $x_low $spine_y $x_high [expr {min($spine_y + $pitch_y, [$die yMax])}] 0
    incr count
    foreach cell [lsort -unique $cells] {
        lassign $cell gx gy
        set x2 [expr {min($gx + $pitch_x, [$die xMax])}]
        set y2 [expr {min($gy + $pitch_y, [$die yMax])}]
        foreach layer {Metal1 Metal2 Metal3} {
            add $net $layer $gx $gy $x2 $y2 1
            incr count
        }
        set low [expr {min($gy, $spine_y)}]
        set high [expr {min(max($gy, $spine_y) + $pitch_y, [$die yMax])}]
        add $net Metal4 $gx $low $x2 $high 1
        incr count
    }
    return $count
}

# LANDING
# A pin under a supply strap or a reserved track has no free Metal4 track over
# it, so no via stack lands there. Routed alone on Metal4 and Metal5, a trunk
# with such a pin sent the detailed router into its stubborn-tile passes on one
# thread for over 15 minutes (an ECO on a placement whose registers may not
# move). Such a trunk is routed with the signals instead, on every layer.
proc trunk_guides::index {} {
    variable indexed
    if {[info exists indexed]} {
        return
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ::clock_trunks::pitch [expr {round(0.48 * $dbu)}]
    array unset ::clock_trunks::claimed
    array set ::clock_trunks::claimed {}
    clock_trunks::index_blockages
    set indexed 1
}

# 1 when every standard-cell pin of the net has a free Metal4 track over it
proc trunk_guides::landable {net} {
    index
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch $::clock_trunks::pitch
    # Via1 inside the Metal1 pin with its enclosure, as clock_trunks::pin_tracks
    set inset [expr {round(0.105 * $dbu)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set free 0
        foreach box [clock_trunks::pin_boxes $iterm $x $y] {
            lassign $box x1 y1 x2 y2
            if {$y2 - $y1 < round(0.29 * $dbu)} {
                continue
            }
            set low [expr {$x1 + $inset}]
            set high [expr {$x2 - $inset}]
            for {set track [expr {(($low + $pitch - 1) / $pitch) * $pitch}]} {$track <= $high} {incr track $pitch} {
                if {[clock_trunks::track_free $track $y1 $y2]} {
                    incr free
                }
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}
