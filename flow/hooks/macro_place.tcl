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
