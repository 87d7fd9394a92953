# ECO ON THE ROUTED DATABASE
# Repairs what routing left: clock leaves routed round a macro, slew and load
# on long nets, hold, and antenna cells beside padded cells. Only the nets
# whose pins change lose their wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# As in the tree stage: scan_en free and scan_in timed as in shift, so that
# hold repair sees the chains too.
set ::clock_tree_built 1
read_sdc $::env(VDI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_in[*]}]

# PARASITICS
# The sign-off extraction of the routed database, one file a corner. Its via
# resistances are higher than the flow's, which moves hold by up to 0.3 ns.
proc eco_read_spef {} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}
eco_read_spef

proc eco_summary {label} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts "eco $label: $corner $delay slack $worst"
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
eco_summary before

# STARTING STATE
# Every cell keeps its place unless the ECO adds, resizes or moves it.
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before_pins [$net getName] [net_pins $net]
}

# ROUTING SETUP
source flow/hooks/fastroute.tcl
source flow/hooks/route_layers.tcl
source rules/clock_trunks.tcl
set trunk_names [dict create]
foreach net [clock_trunks::apply] {
    dict set trunk_names [$net getName] 1
}

# ANTENNA CELLS BESIDE PADDED CELLS
# Antenna repair places its cells wherever a site is free, also in the
# padding. Those cells are removed here and replaced after routing, with the
# padding sites held. They go before the incremental route starts, which
# would keep their pins (a crash in antenna repair).
source rules/placement_padding.tcl
source flow/eco/padding_keepers.tcl
set removed [padding_keepers::remove_crowding_diodes $padded_masters]
puts "eco: $removed antenna cells removed from padding sites"

remove_fillers
global_route -start_incremental

# Nets that the ECO changes carry no parasitics until the end: any estimate
# beside the read extraction stops repair (EST-0104). Repair sizes buffers
# along its own Steiner trees, and the margins cover the routed detours.

# CLOCK LEAVES
# The tree builder put some leaf buffers on the far side of a macro from
# their registers, so the leaf net runs round the macro. Such a buffer moves
# to its registers, and the net above it takes the detour on the trunk layers.
source flow/eco/clock_leaves.tcl
set moved [clock_leaves::repair]
puts "eco: $moved clock leaves changed"

# ACCUMULATOR PIN BUFFERS
source flow/eco/macro_pin_buffers.tcl
macro_pin_buffers::repair

# SLEW, LOAD AND HOLD
# Repair judges a net by its Steiner tree, which crosses the macros, while the
# routed net goes round them: the AHB write data of run 08 read 0.9 pF on a
# 7 mm route between strips 1.4 mm apart. A wire length limit places
# repeaters along such nets.
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 400
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0

# LEGALISATION
# Unchanged cells are locked, so that only new, resized and moved cells move.
set changed_insts [dict create]
set locked {}
foreach name $clock_leaves::moved_names {
    dict set changed_insts $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        dict set changed_insts $name 1
    } elseif {[dict exists $changed_insts $name]} {
        continue
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [dict size $changed_insts] cells new, resized or moved"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Nets whose pins changed, and every trunk, which is routed again at the
# default width and spacing. The first route's wide rule moved the Metal4
# drops up to 2 um off the buffer pins, so that the landing ran on Metal3
# (1,761 shapes on the database of run 08, 774 after this reroute).
set rerouted 0
set kept_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend kept_guides $name
    } elseif {![dict exists $trunk_names $name]} {
        continue
    }
    # The incremental router also stops on a tree net with the wide rule (GRT-0183).
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets removed"

# ROUTING
# A trunk whose pins changed lost them in the detailed router once its guides
# were clipped (DRT-0218), so such nets keep the guides of the incremental
# route.
global_route -end_incremental
clock_trunks::clip_guides 0.4 $kept_guides

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
