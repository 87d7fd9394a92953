# ECO ON THE ROUTED DATABASE
# Repairs what routing left: clock leaves routed round a macro, slew and load
# on long nets, hold, and antenna cells beside padded cells. Only the nets
# whose pins change lose their wires.
source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES
# Fanout counted as sign-off counts it: an antenna diode is capacitance, not
# fanout. With the kit's default fanout load of 1 on the diode's pin, every
# signal net over the fanout limit in the first round of run 30 was so by its diodes
# (25 nets; the zone buffers that followed were 98 of its 203 cells), and
# the diodes of each round's new buffers started the next.
# The round reads run-time copies of the standard-cell Liberty whose antenna
# cells have a fanout load of 0.
source flow/eco/fanout_liberty.tcl
foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set ::env($key) [fanout_liberty::substitute $::env($key) $::env(RESULTS_DIR)/eco_liberty]
}
if {[info exists ::env(VDI_ECO_MACRO_LOAD_MARGIN)]} {
    source flow/eco/macro_load_margin.tcl
    foreach corner $::env(CORNERS) {
        set key "[string toupper $corner]_LIB_FILES"
        set ::env($key) [macro_load_margin::substitute $::env($key) $::env(RESULTS_DIR)/eco_liberty \
            $::env(VDI_ECO_MACRO_LOAD_MARGIN)]
    }
}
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
# Trunks that still carry the first route's wide rule are routed again.
source flow/hooks/trunk_rule.tcl
set trunk_names [dict create]
foreach net [clock_trunks::classify] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set trunk_names [$net getName] 1
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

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

# SRAM INPUTS
# Read before any net changes, while every net carries sign-off's extraction.
# The limit is the SRAM Liberty's at slow.
source flow/eco/sram_inputs.tcl
sram_inputs::repair 0.5952 20

# CLOCK PINS
# 0.18 ns at slow keeps a clock pin below 150 ps at typical (run 17: a pin at
# 150.75 ps behind a buf_4 of the tree stage).
source flow/eco/clock_pins.tcl
clock_pins::repair 0.18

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
set copies [clock_leaves::split_fanout 8]
puts "eco: [llength $copies] clock buffers added for fanout"

# PORT REGISTER CLOCKS
# 0.40 ns after the mean leaves 0.10 ns to sign-off's limit of 0.5 ns.
source flow/eco/port_clocks.tcl
port_clocks::repair core_clk 0.40 80 8

# VIOLATIONS AT SIGN-OFF'S LIMITS
# Slew, load and fanout as sign-off judges them, on sign-off's extraction of
# every net that the ECO has not yet changed.
proc eco_violators {file} {
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    sta::redirect_file_end
}
set violators $::env(RESULTS_DIR)/eco_violators.rpt
eco_violators $violators

# MACRO PIN BUFFERS
# A macro pin that breaks a limit itself gets a buffer in front of it. Run 30
# buffered every macro pin whose net reached another zone, 27 in its first
# round, where 3 broke the SRAM output's load limit.
source flow/eco/zone_buffers.tcl
source flow/eco/macro_pin_buffers.tcl
macro_pin_buffers::repair $violators

# NETS ROUND THE MACROS
zone_buffers::repair $violators

# SLEW, LOAD AND HOLD
# A net that the ECO has not changed carries sign-off's extraction, and is
# repaired only where it breaks a limit as sign-off reads it. At a margin of
# 30% on every net, the first round of run 30 buffered 76 nets, while before
# the round only 3 macro pins broke a load limit on sign-off's extraction,
# besides the fanout of diodes and of two clock buffers. Such nets are held
# from repair (dont_touch) while it runs.
# The margins then apply to the nets that the ECO changed and to those that
# repair builds, whose routes are estimates until the next round.
set repair_violators $::env(RESULTS_DIR)/eco_violators_repair.rpt
eco_violators $repair_violators
set repair_nets [dict create]
foreach net [zone_buffers::violating_nets $repair_violators] {
    dict set repair_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [dict exists $repair_nets $name]
        || ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] unchanged nets within the limits held from repair, [dict size $repair_nets] nets over a limit"
# Repair's wire repeaters on the long nets of this stage were sg13g2_buf_1,
# which the next round found over the SRAM slew limit and the load limit on
# the routed wire (run 17). Repeaters start at sg13g2_buf_4 here.
# Nor are delay cells used as drive buffers: with buf_1 and buf_2 barred,
# repair took sg13g2_dlygate4sd3_1 for a fanout buffer that then drove
# 435 fF of routed wire (run 20).
set repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $repair_dont_use
repair_design -slew_margin 30 -cap_margin 30
unset_dont_use $repair_dont_use
foreach net $held_nets {
    $net setDoNotTouch 0
}
# The round reads sign-off's own extraction, so its hold margin only covers the
# nets that it routes again, which the next round reads. At 0.08 ns the first
# round put 89 hold buffers on a database whose worst hold slack was already
# +0.014 ns (run 25).
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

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
set kinds [dict create "new hold buffers" 0 "new buffers" 0 resized 0 moved 0]
foreach name [dict keys $changed_insts] {
    set inst [$block findInst $name]
    if {![dict exists $before_masters $name]} {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            dict incr kinds "new hold buffers"
        } else {
            dict incr kinds "new buffers"
        }
    } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        dict incr kinds resized
    } else {
        dict incr kinds moved
    }
}
puts "eco: changed cells by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TRUNK PIN COLUMNS
# Tree cells that the ECO added or moved get a free Metal4 track over their
# trunk pins, as in the tree stage.
foreach name [clock_trunks::align_pins $padded_masters] {
    dict set changed_insts $name 1
}
check_placement -verbose

# NETS TO REROUTE
# Nets whose pins changed, and every trunk that still has the wide rule,
# which is routed again at the default width and spacing. The first route's wide rule moved the Metal4
# drops up to 2 um off the buffer pins, so that the landing ran on Metal3
# (1,761 shapes on the database of run 08, 774 after this reroute).
set rerouted 0
set clipped_trunks {}
# Trunks that the input breaks the trunk rule on, as the rule's measurement
# lists them (round.sh): the detailed route of the signals had taken some of
# their wires up again and routed them on lower layers. They are routed again
# with the changed trunks.
set jog_names [dict create]
set file [open $::env(ECO_TRUNK_JOGS)]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
        dict set jog_names $name 1
    }
}
close $file
puts "eco: [dict size $jog_names] trunks that break the trunk rule routed again"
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
    if {!$changed && ![dict exists $trunk_names $name] && ![dict exists $jog_names $name]} {
        continue
    }
    if {!$changed && [dict exists $trunk_names $name]} {
        lappend clipped_trunks $name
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
# Only the trunks routed again for their rule get their guides cut. A trunk
# whose pins changed lost them in the detailed router once its guides were
# cut (DRT-0218), and cutting the guides of routed nets stopped the router in
# the second round (DRT-0229).
global_route -end_incremental
if {[llength $clipped_trunks]} {
    clock_trunks::clip_guides 0.4 $clipped_trunks
}

# UNREADABLE WIRES
# In the second round the detailed router could not read back some wires at
# macro pins that the first round had written, and stopped (DRT-1010,
# non-orthogonal wire). A probe of one iteration names those nets, and they
# are routed again.
set unreadable {}
if {$::env(ECO_PROBE_WIRES)} {
    set probe $::env(RESULTS_DIR)/eco_wire_probe.log
    # The probe only reads: every unrouted net is held back from it, so that
    # the trunks are still unrouted when they are routed first below.
    set held [clock_trunks::hold_guides 0]
    catch {tee -file $probe -quiet {detailed_route -droute_end_iter 1 -verbose 0}}
    clock_trunks::restore_guides $held
    set file [open $probe]
    foreach line [split [read $file] "\n"] {
        if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
            lappend unreadable $name
        }
    }
    close $file
    set unreadable [lsort -unique $unreadable]
}
puts "eco: [llength $unreadable] nets with wires the router cannot read"
if {[llength $unreadable]} {
    global_route -start_incremental
    foreach name $unreadable {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# The detailed route follows in sessions of their own (flow/eco/route.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
