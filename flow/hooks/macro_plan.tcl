source rules/track_grid.tcl

# MACRO FLOORPLAN
# Mask macros sit in the four corners, the accumulator pairs are stacked at
# the left and right middle around a channel, and every pin edge faces the
# horizontal centre line of the core. All data of a pair leaves its channel
# through the mouth toward the centre, about 250 nets. At 100 um the mouth
# had no horizontal track to spare at global route, so the channel is 150 um.
namespace eval macro_plan {
    variable channel 150.0     ;# between the pin edges of A0/A1 and of A2/A3
    variable halo 5.0          ;# rows are cut this far around every macro
    variable pin_strip 20.0    ;# soft blockage beyond the halo on the pin edge
    variable mask_band 40.0    ;# free for a mask macro's pin logic behind an accumulator
    variable host_width 220.0  ;# the AHB slave's area at the left edge, behind A0
    variable orientations {M0 R0 M1 MY A0 R0 A1 MX A2 MY A3 R180 M2 MX M3 R180}
}

proc macro_plan::lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        set t [expr {$x % $y}]
        set x $y
        set y $t
    }
    return [expr {$a / $x * $b}]
}

proc macro_plan::snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc macro_plan::snap_up {value origin step} {
    return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# Side of the master that carries its signal pins in R0: bottom or top.
proc macro_plan::pin_edge {master} {
    set low [$master getHeight]
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    if {$high <= [$master getHeight] / 2} {
        return bottom
    }
    if {$low >= [$master getHeight] / 2} {
        return top
    }
    error "[$master getName] has signal pins on both halves, no single pin edge"
}

# Orientation that puts the pin edge down or up, mirrored for the right column.
proc macro_plan::orientation {master column facing} {
    set flip [expr {[pin_edge $master] eq "bottom" ? ($facing eq "up") : ($facing eq "down")}]
    if {$column eq "left"} {
        return [expr {$flip ? "MX" : "R0"}]
    }
    return [expr {$flip ? "R180" : "MY"}]
}

# The eight macros by plan name, each as {instance x y orientation} in DBU,
# with x and y the lower-left corner of the placed outline.
proc macro_plan::layout {} {
    variable channel
    variable orientations

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]

    # Macros snap to the rows and sites and to the reserved-track period, so
    # that their own grids line up with the core grid.
    set step_x [lcm [$site getWidth] [track_grid::dbu [track_grid::reserved_period Metal4]]]
    set step_y [lcm [$site getHeight] [track_grid::dbu [track_grid::reserved_period Metal5]]]
    if {[$core xMin] % [track_grid::dbu [track_grid::reserved_period Metal4]] != 0
        || [$core yMin] % [track_grid::dbu [track_grid::reserved_period Metal5]] != 0} {
        error "core origin is off the reserved-track grid"
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {u_mask([0-3])[./]u_macro$} [$inst getName] -> index]} {
            dict set macros M$index $inst
        } elseif {[regexp {u_acc([0-3])[./]u_macro$} [$inst getName] -> index]} {
            dict set macros A$index $inst
        } else {
            error "macro [$inst getName] is not in the floorplan"
        }
    }
    foreach name {M0 M1 M2 M3 A0 A1 A2 A3} {
        if {![dict exists $macros $name]} {
            error "macro $name not found in the netlist"
        }
    }

    set mask_master [[dict get $macros M0] getMaster]
    set acc_master [[dict get $macros A0] getMaster]
    set mask_height [$mask_master getHeight]
    set acc_height [$acc_master getHeight]
    set width [$mask_master getWidth]

    # COLUMNS
    set left [$core xMin]
    set right [snap_down [expr {[$core xMax] - $width}] [$core xMin] $step_x]

    # ROWS
    set bottom [$core yMin]
    set top [snap_down [expr {[$core yMax] - $mask_height}] [$core yMin] $step_y]
    set band_low [expr {$bottom + $mask_height}]
    set stack [expr {2 * $acc_height + [track_grid::dbu $channel]}]
    set lower_acc [snap_down [expr {($band_low + $top - $stack) / 2}] [$core yMin] $step_y]
    set upper_acc [snap_up [expr {$lower_acc + $acc_height + [track_grid::dbu $channel]}] [$core yMin] $step_y]
    if {$lower_acc < $band_low || $upper_acc + $acc_height > $top} {
        error "the accumulator stack does not fit between the mask macros"
    }

    set places [dict create \
        M0 [list $left $top left down] \
        M1 [list $right $top right down] \
        A0 [list $left $upper_acc left down] \
        A1 [list $left $lower_acc left up] \
        A2 [list $right $upper_acc right down] \
        A3 [list $right $lower_acc right up] \
        M2 [list $left $bottom left up] \
        M3 [list $right $bottom right up]]

    set plan {}
    dict for {name place} $places {
        lassign $place x y column facing
        set inst [dict get $macros $name]
        set orient [orientation [$inst getMaster] $column $facing]
        if {$orient ne [dict get $orientations $name]} {
            error "$name would need $orient, not [dict get $orientations $name] as planned"
        }
        dict set plan $name [list $inst $x $y $orient]
    }
    return $plan
}

# Vertical band between the top mask macro and the upper accumulator, where
# the side pins go: {low high} in DBU.
proc macro_plan::side_band {plan} {
    lassign [dict get $plan A0] inst x y
    set low [expr {$y + [[$inst getMaster] getHeight]}]
    lassign [dict get $plan M0] inst x y
    return [list $low $y]
}
