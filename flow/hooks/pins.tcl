source flow/hooks/macro_plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set plan [macro_plan::layout]

# Pins are 0.2 um wide and 1 um deep, placed by their centre.
set pin_depth 1.0
set inset [track_grid::dbu [expr {$pin_depth / 2}]]

# Port bits whose name matches a glob, or the bits of a bus by its base
# name, in bit order.
proc port_bits {block pattern} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        if {[string match $pattern $name] || ($index >= 0 && $base eq $pattern)} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "no port matches $pattern"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Centres a row of pins on a track of the layer; returns the first position.
proc first_track {centre count pitch layer} {
    set track [track_grid::dbu [track_grid::pitch $layer]]
    set start [expr {$centre - ($count - 1) * $pitch / 2}]
    return [expr {($start / $track) * $track}]
}

# BOTTOM EDGE
# The frame receiver's order, left to right, from the pin-order file.
set order_file [open $::env(VDI_PIN_ORDER)]
set bottom_pins {}
set bottom_pitch 0
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^#\s*pitch\s+([0-9.]+)} $line -> microns]} {
        set bottom_pitch [track_grid::dbu $microns]
    } elseif {$line ne "" && ![string match "#*" $line]} {
        if {[$block findBTerm $line] eq "NULL"} {
            error "$::env(VDI_PIN_ORDER): $line is not a port"
        }
        lappend bottom_pins $line
    }
}
close $order_file
if {!$bottom_pitch} {
    error "$::env(VDI_PIN_ORDER) gives no pitch"
}
foreach pattern {core_* pix_* res_*} {
    foreach name [port_bits $block $pattern] {
        if {[llength [lsearch -all -exact $bottom_pins $name]] != 1} {
            error "$::env(VDI_PIN_ORDER) must list $name exactly once"
        }
    }
}
if {[llength $bottom_pins] != [llength [lsort -unique $bottom_pins]]} {
    error "$::env(VDI_PIN_ORDER) lists a port twice"
}

set x [first_track [expr {([$die xMin] + [$die xMax]) / 2}] [llength $bottom_pins] $bottom_pitch Metal2]
foreach name $bottom_pins {
    place_pin -pin_name $name -layer Metal2 -location [list [track_grid::microns $x] [track_grid::microns $inset]] \
        -pin_size [list 0.20 $pin_depth] -force_to_die_boundary
    incr x $bottom_pitch
}

# SIDE EDGES
# AHB on the left and test on the right, in the band between the top mask
# macro and the upper accumulator, bottom to top.
lassign [macro_plan::side_band $plan] band_low band_high
set side_pitch [track_grid::dbu 1.26]
set sides [dict create \
    left {ahb_hclk ahb_hresetn ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr
          ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata} \
    right {test_mode scan_en scan_in scan_out}]

dict for {side patterns} $sides {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_bits $block $pattern]
    }
    if {([llength $names] - 1) * $side_pitch > $band_high - $band_low} {
        error "[llength $names] pins do not fit on the $side edge between the macros"
    }
    set edge [expr {$side eq "left" ? [$die xMin] + $inset : [$die xMax] - $inset}]
    set y [first_track [expr {($band_low + $band_high) / 2}] [llength $names] $side_pitch Metal3]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list [track_grid::microns $edge] [track_grid::microns $y]] \
            -pin_size [list $pin_depth 0.20] -force_to_die_boundary
        incr y $side_pitch
    }
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}
