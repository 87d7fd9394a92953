source flow/hooks/macro_plan.tcl

set block [ord::get_db_block]
set plan [macro_plan::layout]

# PLACE
dict for {name entry} $plan {
    lassign $entry inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "%s %-40s %8.2f %8.2f %s" $name [$inst getName] \
        [track_grid::microns $x] [track_grid::microns $y] $orient]
}

# PIN-SIDE STRIPS
# A soft blockage keeps global placement out of a strip along each pin edge.
# Later legalisation ignores it, so the SRAM hold cells land there.
set halo [track_grid::dbu $macro_plan::halo]
set depth [track_grid::dbu $macro_plan::pin_strip]
dict for {name entry} $plan {
    lassign $entry inst x y orient
    set box [$inst getBBox]
    set facing_down [expr {[macro_plan::pin_edge [$inst getMaster]] eq "bottom" ? $orient in {R0 MY} : $orient in {MX R180}}]
    if {$facing_down} {
        set low [expr {[$box yMin] - $halo - $depth}]
        set high [expr {[$box yMin] - $halo}]
    } else {
        set low [expr {[$box yMax] + $halo}]
        set high [expr {[$box yMax] + $halo + $depth}]
    }
    set strip [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
    $strip setSoft
}

# BEHIND THE ACCUMULATORS
# Global placement put part of each accumulator datapath, and the clock gate of
# its capture registers, in the strip behind the macro, so that their nets and
# the clock branch ran round the 785 um macro to the pins (runs 22 and 23). A
# soft blockage keeps global placement out of that strip, except for a band in
# front of the facing mask macro's pin strip, which its pin logic needs, and
# except for the AHB slave's area at the left edge behind A0, beside the AHB
# pins.
set band [track_grid::dbu $macro_plan::mask_band]
set host [track_grid::dbu $macro_plan::host_width]
foreach {acc mask} {A0 M0 A1 M2 A2 M1 A3 M3} {
    set box [[lindex [dict get $plan $acc] 0] getBBox]
    set mask_box [[lindex [dict get $plan $mask] 0] getBBox]
    if {[$mask_box yMin] > [$box yMax]} {
        set low [expr {[$box yMax] + $halo}]
        set high [expr {[$mask_box yMin] - $halo - $depth - $band}]
    } else {
        set low [expr {[$mask_box yMax] + $halo + $depth + $band}]
        set high [expr {[$box yMin] - $halo}]
    }
    set x_low [$box xMin]
    if {$acc eq "A0"} {
        set x_low [expr {[$box xMin] + $host}]
    }
    if {$high - $low < [track_grid::dbu 10.0]} {
        error "no strip behind $acc left for a blockage"
    }
    set back [odb::dbBlockage_create $block $x_low $low [$box xMax] $high]
    $back setSoft
    puts [format "behind %s: soft blockage %.2f %.2f %.2f %.2f" $acc [track_grid::microns $x_low] \
        [track_grid::microns $low] [track_grid::microns [$box xMax]] [track_grid::microns $high]]
}
