proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $default
}

proc ns {value} {
    return [format %.3f $value]
}

set database [setting CLOCK_DB]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
set sdc [setting CLOCK_SDC [setting CLOCK_SDC_DIR flow/constraints]/$mode.sdc]
set failures 0

# The early SRAM branch, against the register mean at the slow corner.
set sram_early_min 0.9
set sram_early_max 1.2

set spread_limit 0.5 ;# core_clk register insertion at the slow corner

# LIBERTY OF THE CORNER
set library_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
    typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
}
if {![dict exists $library_corners $corner]} {
    puts "ERROR: unknown corner $corner"
    exit 2
}
lassign [dict get $library_corners $corner] stdcell_lib sram_suffix
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's copy of the cell Liberty, as in the flow and sign-off. The
# kit's newer copy adds pin capacitance ranges that move arrivals by up to 0.03 ns.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_suffix
}
foreach path [list {*}$libraries $database $sdc] {
    if {![file exists $path]} {
        puts "ERROR: $path not found"
        exit 2
    }
}
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
puts "database $database, corner $corner, mode $mode, constraints $sdc"

# UTILISATION
# Cells and macros over the core. Fill and decap cells are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $square}] \
    [expr {$macro_area / $square}] [expr {$core_area / $square}]]

# CONSTRAINTS
# Slew limits on clock paths are recorded as the SDC sets them.
set clock_slew_limits {}
rename ::set_max_transition ::clock_check_set_max_transition
proc ::set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args}]
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set limit [lindex $words 0]
    if {$clock_path} {
        foreach object [concat {*}[lrange $words 1 end]] {
            set name [get_name $object]
            if {![dict exists $::clock_slew_limits $name] || [dict get $::clock_slew_limits $name] > $limit} {
                dict set ::clock_slew_limits $name $limit
            }
        }
    }
    uplevel 1 [list ::clock_check_set_max_transition {*}$args]
}
read_sdc $sdc
# Propagated before the parasitics, because placement estimates leave ideal
# clock nets without wire.
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        set spef [setting CLOCK_WRITE_SPEF build/checks/clocks/extracted.spef]
        file mkdir [file dirname $spef]
        write_spef $spef
        read_spef $spef
        puts "parasitics: extracted from the routed wires with the flow's RCX rules, kept in $spef"
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: estimated from placement, because the database has no routed wires"
    }
}

# CLOCK TREE
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
    }
}
foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
        lappend tree_pins [sta::get_port_pin $port]
    }
}
set tree_cells 0
foreach pin $tree_pins {
    if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
        continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr tree_cells
    }
}
if {!$tree_cells} {
    puts "ERROR: no clock buffer or inverter in $database, so there is no tree to measure"
    exit 1
}
puts "clock tree: $tree_cells buffers and inverters, [llength $tree_pins] pins"

proc middle {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# INSERTION AND SKEW
# Each register's clock pin counts once, midway between early and late.
set registers {}
set macros {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
        incr unclocked
        continue
    }
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    foreach clock $clocks {
        if {$is_macro} {
            dict lappend macros $clock $pin
        } else {
            dict lappend registers $clock $pin
        }
    }
}
if {$unclocked} {
    puts "note: $unclocked register clock pins see no clock in $mode"
}
set means {}
set spreads {}
dict for {clock pins} $registers {
    set times [lmap pin $pins {middle $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    dict set spreads $clock [expr {$high - $low}]
    puts "$clock: [llength $pins] register clock pins, insertion min [ns $low] mean [ns $mean] max [ns $high] ns, skew [ns [expr {$high - $low}]] ns"
}

# INSERTION SPREAD
# Gated branches count with the rest, and the SRAM clock pins stay out because
# they sit on their own early branch.
if {![dict exists $spreads core_clk]} {
    puts "ERROR: core_clk reaches no register clock pin in $mode, so its insertion spread is not measured"
    incr failures
}
dict for {clock spread} $spreads {
    if {$clock ne "core_clk"} {
        puts "$clock: insertion spread [ns $spread] ns at $corner, no limit"
    } elseif {$corner ne "slow"} {
        puts "$clock: insertion spread [ns $spread] ns at $corner, judged at slow only"
    } elseif {$spread > $spread_limit} {
        puts "$clock: insertion spread [ns $spread] ns at $corner, limit $spread_limit ns  VIOLATION"
        incr failures
    } else {
        puts "$clock: insertion spread [ns $spread] ns at $corner, limit $spread_limit ns  met"
    }
}

# BRANCHES
# The spread of insertion by gated branch, named by its clock gate, so that the
# branches that set the skew can be read off.
proc branch_of {net} {
    variable ::branch_cache
    set name [$net getName]
    if {[info exists ::branch_cache($name)]} {
        return $::branch_cache($name)
    }
    set branch ungated
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set branch [$inst getName]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [branch_of [$input getNet]]
                    break
                }
            }
        }
    }
    set ::branch_cache($name) $branch
    return $branch
}
dict for {clock pins} $registers {
    set branches [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend branches [branch_of [$iterm getNet]] [middle $pin]
    }
    set rows {}
    dict for {branch times} $branches {
        lappend rows [list $branch [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    puts "$clock: [llength $rows] branches"
    foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 4] {
        lassign $row branch count low mean high
        puts "$clock: latest branch $branch, $count pins, insertion [ns $low] to [ns $high] ns, mean [ns $mean]"
    }
    foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 4] {
        lassign $row branch count low mean high
        puts "$clock: earliest branch $branch, $count pins, insertion [ns $low] to [ns $high] ns, mean [ns $mean]"
    }
}

# SRAM CLOCK PINS
dict for {clock pins} $macros {
    if {![dict exists $means $clock]} {
        puts "ERROR: $clock reaches macros but no register"
        incr failures
        continue
    }
    foreach pin $pins {
        set early [expr {[dict get $means $clock] - [middle $pin]}]
        set verdict ""
        if {$corner eq "slow" && $mode eq "func"} {
            if {$early < $sram_early_min || $early > $sram_early_max} {
                set verdict "  VIOLATION outside $sram_early_min to $sram_early_max"
                incr failures
            } else {
                set verdict "  within $sram_early_min to $sram_early_max"
            }
        }
        puts "$clock: [get_full_name $pin] [ns $early] ns before the register mean$verdict"
    }
}

# CLOCK SLEW
if {![dict size $clock_slew_limits]} {
    puts "clock slew: $sdc sets no set_max_transition -clock_path, so none is judged"
} else {
    set over 0
    set judged 0
    set worst {}
    foreach pin $tree_pins {
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $clock_slew_limits $name]} {
                set value [dict get $clock_slew_limits $name]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
        if {$limit eq ""} {
            continue
        }
        incr judged
        set slew [get_property $pin slew_max]
        lappend worst [list $slew $limit [get_full_name $pin]]
        if {$slew > $limit} {
            incr over
        }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
        lassign $entry slew limit name
        set flag [expr {$slew > $limit ? "VIOLATION " : ""}]
        puts "${flag}clock slew [ns $slew] ns, limit $limit ns at $name"
    }
    puts "clock slew: $over of $judged tree pins over the limit ($clock_slew_limits)"
    incr failures $over
}

if {$failures} {
    puts "CLOCKS FAIL: $failures problems at $corner $mode"
    exit 1
}
puts "CLOCKS PASS at $corner $mode"
exit 0
