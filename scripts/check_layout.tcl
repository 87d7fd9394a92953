source flow/hooks/macro_plan.tcl

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

read_db $::env(VDI_CHECK_ODB)
foreach lib $::env(VDI_CHECK_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# CONSTRAINTS
# Every warning while the SDC is read names an object that is not there.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(VDI_CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
    fail "$::env(VDI_CHECK_SDC) does not read: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "$::env(VDI_CHECK_SDC): $line"
    }
}

# ENDPOINTS
# Scan inputs stay unconnected until the chains are stitched. They are
# counted, and every other unconstrained endpoint fails.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unstitched 0
set listing 0
foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> pin_name] && $listing} {
        set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]
        set pin [get_pins -quiet $pattern]
        if {$pin ne "" && [regexp {/SCD$} $pin_name] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
            incr unstitched
            continue
        }
        fail "unconstrained endpoint $pin_name"
        continue
    }
    set listing 0
    if {[regexp {^\[?WARNING|^Warning} $line]} {
        fail "check_setup: $line"
    }
}
if {$unstitched} {
    puts "Scan inputs not yet stitched: $unstitched"
}

# MACROS
# Inside the core, on the manufacturing, site and reserved-track grids, clear
# of each other, and turned as planned with the pin edge toward the centre.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set plan [macro_plan::layout]
set outlines {}
dict for {name entry} $plan {
    lassign $entry inst x y orient
    set box [$inst getBBox]
    set label "$name ([$inst getName])"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$label is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$label lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$label is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail "$label is off the site and row grid"
    }
    if {[$box xMin] % [track_grid::dbu [track_grid::reserved_period Metal4]]
        || [$box yMin] % [track_grid::dbu [track_grid::reserved_period Metal5]]} {
        fail "$label is off the reserved-track grid"
    }
    if {[$inst getOrient] ne $orient} {
        fail "$label is [$inst getOrient], planned $orient"
    }
    set lef_edge [macro_plan::pin_edge [$inst getMaster]]
    set pins_down [expr {($lef_edge eq "bottom") == ([$inst getOrient] in {R0 MY})}]
    set above_centre [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
    if {$pins_down != $above_centre} {
        fail "$label has its pin edge away from the centre of the core"
    }
    foreach other $outlines {
        lassign $other other_label other_box
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "$label overlaps $other_label"
        }
    }
    lappend outlines [list $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# SUPPLY
# Every supply pin is on a supply net of its own kind, and each net is one
# piece that reaches its block pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_pins] <= 10} {
                fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins off the grid"
}

# Before placement the cells are not on the rails yet, so only the grid
# itself is checked.
set grid_mode {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set grid_mode -floorplanning
        break
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        fail "$net_name has no grid"
        continue
    }
    if {[catch {check_power_grid -net $net_name {*}$grid_mode} message]} {
        fail "$net_name: $message"
    }
}

# VERDICT
if {$failures} {
    puts "CHECK FAILED: $failures faults in [file tail $::env(VDI_CHECK_ODB)] with [file tail $::env(VDI_CHECK_SDC)]"
    exit 1
}
puts "CHECK PASSED: [file tail $::env(VDI_CHECK_ODB)] with [file tail $::env(VDI_CHECK_SDC)]"
