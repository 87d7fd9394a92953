# FUNCTIONAL ECO: RESULT_COUNT ON RELEASE 1.1
source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES
# The run-time Liberty copy of the ECO rounds, in which antenna diodes are no fanout
source flow/eco/fanout_liberty.tcl
foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set ::env($key) [fanout_liberty::substitute $::env($key) $::env(RESULTS_DIR)/eco_liberty]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
# As in the ECO rounds: scan_en free and scan_in timed as in shift, so that
# hold repair sees the new chain links.
set ::clock_tree_built 1
read_sdc $::env(VDI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_in[*]}]

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

proc worst_slacks {label} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set end [get_full_name [$path_end pin]]
                }
            }
            if {$worst eq ""} {
                error "eco: no $delay path at $corner"
            }
            puts [format "eco %s: %s %s slack %.3f at %s" $label $corner $delay $worst $end]
        }
    }
}
worst_slacks before

# STARTING STATE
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
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}

# ROUTING SETUP
source flow/hooks/fastroute.tcl
source flow/hooks/route_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
remove_fillers
global_route -start_incremental

# REGISTERS AND PORTS OF RELEASE 1.1
# Instance names carry escaped brackets and Yosys's cell suffix, so registers
# are looked up by their plain name up to the suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
        set plain [string map {\\ ""} [$inst getName]]
        dict set registers [lindex [split $plain \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}
# The net behind a port's input buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $loads 0] getInst] X]
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    return $inst
}
proc bits {count} {
    set list {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend list $bit
    }
    return $list
}
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# NEW FLOPS
# Named as the patched RTL's synthesis names them, so that equivalence pairs
# them by name. Each gets its own tie for the reset pin, as every flop of the
# synchronously reset core domain has.
set synth_names [dict create]
set file [open $::env(ECO_SYNTH_NETLIST)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*sg13g2_\S+\s+\\(result_count_q\[(\d+)\]\$\S+)\s} $line -> name bit]} {
        dict set synth_names $bit $name
    }
}
close $file
if {[dict size $synth_names] != 16} {
    error "eco: [dict size $synth_names] result_count_q registers in $::env(ECO_SYNTH_NETLIST), 16 expected"
}
set count_nets {}
set next_nets {}
set new_flops {}
set new_ties {}
for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_regs/[string map {\[ \\\[ \] \\\]} [dict get $synth_names $bit]]"
    set flop [new_inst sg13g2_sdfrbpq_1 $name]
    set tie [new_inst sg13g2_tiehi "${name}_tie"]
    set tie_net [new_net "u_regs/result_count_tie_$bit"]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
    set q [new_net "u_regs/result_count_q\\\[$bit\\\]"]
    set d [new_net "u_regs/result_count_next_$bit"]
    [$flop findITerm Q] connect $q
    [$flop findITerm D] connect $d
    lappend count_nets $q
    lappend next_nets $d
    lappend new_flops $flop
    lappend new_ties $tie
}

# DELTA PORTS
# Each port bit of the delta netlist is an existing net, or a new net that
# replaces one at the pins that the splice names.
set host_rdata_d {}
set host_rdata_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_cdc/host_rdata\[$bit\]"]
    lappend host_rdata_d [pin_net $flop D]
    lappend host_rdata_pins [$flop findITerm D]
}
set state1 [register "u_ahb_slave/state_q\[1\]"]

# The core reset's buffer tree, and in it the net whose driver is nearest to
# the answer registers, with room for one more load
set answer_centre {0 0}
foreach iterm $host_rdata_pins {
    lassign [centre [$iterm getInst]] x y
    set answer_centre [list [expr {[lindex $answer_centre 0] + $x / 32}] [expr {[lindex $answer_centre 1] + $y / 32}]]
}
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend nets {*}[buffer_tree [pin_net $inst X]]
        }
    }
    return $nets
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster sg13g2_antennanp]} {
            incr count
        }
    }
    return $count
}
proc nearest_net {nets point limit} {
    set best ""
    foreach net $nets {
        if {[loads $net] >= $limit} {
            continue
        }
        set reach [distance [centre [[driver $net] getInst]] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco: no net with fewer than $limit loads"
    }
    return $best
}
set reset_nets [buffer_tree [$block findNet core_reset_n]]
set reset_net [nearest_net $reset_nets $answer_centre 8]
puts "eco: core reset taken from [$reset_net getName] for the register block"

# The result port's beat registers, behind their clock gate
set result_gate [$block findInst u_result_out/u_gate/u_cell]
if {$result_gate eq "NULL"} {
    error "eco: no clock gate u_result_out/u_gate/u_cell"
}
set result_reset_net [nearest_net $reset_nets [centre $result_gate] 8]
puts "eco: core reset taken from [$result_reset_net getName] for the result port"

set port_nets [dict create \
    ahb_hsel [list [port_net ahb_hsel]] \
    ahb_htrans1 [list [port_net {ahb_htrans[1]}]] \
    ahb_hready [list [port_net ahb_hready]] \
    ahb_haddr [lmap bit [bits 16] {port_net "ahb_haddr\[$bit\]"}] \
    ahb_hsize [lmap bit {0 1 2} {port_net "ahb_hsize\[$bit\]"}] \
    host_core_ready [list [pin_net [register u_cdc/u_core_reset_sync/sync_out] Q]] \
    state_q [lmap bit {0 1 2} {pin_net [register "u_ahb_slave/state_q\[$bit\]"] Q}] \
    state1_next [list [pin_net $state1 D]] \
    reset_n [list $reset_net] \
    access_start [list [pin_net [register u_cdc/access_start] Q]] \
    access_write [list [pin_net [register u_cdc/access_write] Q]] \
    access_window [list [pin_net [register "u_cdc/access_address\[13\]"] Q]] \
    access_result [list [pin_net [register "u_cdc/access_address\[3\]"] Q]] \
    mask_answer [list [pin_net [register "u_regs/mask_stage_q\[3\]"] Q]] \
    res_valid [list [pin_net [register u_result_out/res_valid] Q]] \
    res_beat [lmap bit {0 1} {pin_net [register "u_result_out/res_beat\[$bit\]"] Q}] \
    count_q $count_nets \
    rdata_next $host_rdata_d \
    count_next $next_nets \
    rdata_next_eco [lmap bit [bits 32] {new_net "u_cdc/host_rdata_next_$bit"}] \
    register_write [list [new_net u_regs/register_write]] \
    state1_next_eco [list [new_net u_ahb_slave/state_next_1]] \
    result_reset_n [list $result_reset_net] \
    result_advance [list [pin_net $result_gate GATE]] \
    result_advance_eco [list [new_net u_result_out/advance_eco]]]

# DELTA CELLS
# Their names hold no '/', which OpenSTA would read as a path into a module
# instance of that name when it reads the views' SPEF (run 37).
source $::env(ECO_DELTA_TCL)
set bit_nets [dict create]
foreach port $delta_ports {
    lassign $port name direction bits
    set nets [dict get $port_nets $name]
    if {[llength $nets] != [llength $bits]} {
        error "eco: port $name has [llength $bits] bits and [llength $nets] nets"
    }
    foreach bit $bits net $nets {
        dict set bit_nets $bit $net
    }
}
set delta_insts {}
set driven [dict create]
foreach cell $delta_cells {
    lassign $cell name master pins
    set inst [new_inst $master "eco_result_count_[string map {/ _} $name]"]
    foreach {pin bit} $pins {
        if {![dict exists $bit_nets $bit]} {
            dict set bit_nets $bit [new_net "eco_result_count_net_$bit"]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [dict get $bit_nets $bit]
        if {[$iterm isOutputSignal]} {
            dict set driven $bit 1
        }
    }
    lappend delta_insts $inst
}
foreach port $delta_ports {
    lassign $port name direction bits
    if {$direction eq "output"} {
        foreach bit $bits {
            if {![dict exists $driven $bit]} {
                error "eco: output $name of the delta has an undriven bit"
            }
        }
    }
}
puts "eco: [llength $delta_insts] delta cells"

# SPLICES
# The answer registers, the slave's state bit 1 and the result port's clock
# gate take the delta's outputs, and the register block's readers of
# access_write take register_write.
foreach iterm $host_rdata_pins net [dict get $port_nets rdata_next_eco] {
    move_pin $iterm $net
}
move_pin [$state1 findITerm D] [lindex [dict get $port_nets state1_next_eco] 0]
move_pin [$result_gate findITerm GATE] [lindex [dict get $port_nets result_advance_eco] 0]
set register_write [lindex [dict get $port_nets register_write] 0]
set moved 0
foreach iterm [[lindex [dict get $port_nets access_write] 0] getITerms] {
    if {[$iterm isInputSignal] && [string match u_regs/* [[$iterm getInst] getName]]
        && [$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm SCD]} {
        move_pin $iterm $register_write
        incr moved
    }
}
if {$moved == 0} {
    error "eco: no register block cell reads access_write"
}
puts "eco: $moved register block pins moved to register_write"

# FIRST PLACES
# Every new cell starts at the mean of the pins that it connects to, existing
# cells fixed and new cells updated in turn, and legalisation then takes the
# nearest free sites with every existing cell locked.
set new_insts [concat $new_flops $new_ties $delta_insts]
set is_new [dict create]
set place [dict create]
foreach inst $new_insts {
    dict set is_new $inst 1
    dict set place $inst $answer_centre
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $is_new $other_inst]} {
                    lassign [dict get $place $other_inst] x y
                } else {
                    lassign [centre $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Flops and wide cells keep one free site on each side (rules/placement_padding.tcl).
source rules/placement_padding.tcl
proc legalise {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalise

# CLOCK
# A new flop joins the nearest leaf that reaches core_clk through buffers and
# inverters alone, never one behind a clock gate, and a leaf takes at most
# eight loads, the fanout limit of the tree.
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {[$output getNet] ne "NULL"} {
                lappend nets {*}[clock_nets [$output getNet]]
            }
        }
    }
    return $nets
}
set leaves {}
foreach net [clock_nets [[$block findBTerm core_clk] getNet]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
            lappend leaves $net
            break
        }
    }
}
puts "eco: [llength $leaves] ungated core_clk leaves"
set new_leaves {}
foreach flop $new_flops {
    set leaf [nearest_net $leaves [centre $flop] 8]
    [$flop findITerm CLK] connect $leaf
    lappend new_leaves $leaf
    puts "eco: [$flop getName] on [$leaf getName]"
}

# SCAN
# The new flops go into the chain between two register block counters, in
# order of position from the upstream one. Scan enable comes from the nearest
# net of its buffer tree with room.
set enable_nets {}
foreach net [buffer_tree [[$block findBTerm scan_en] getNet]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            lappend enable_nets $net
            break
        }
    }
}
foreach flop $new_flops {
    [$flop findITerm SCE] connect [nearest_net $enable_nets [centre $flop] 8]
}
set flop_centre {0 0}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set flop_centre [list [expr {[lindex $flop_centre 0] + $x / 16}] [expr {[lindex $flop_centre 1] + $y / 16}]]
}
set link ""
dict for {name inst} $registers {
    if {![string match u_regs/count_q* $name]} {
        continue
    }
    set upstream [[driver [pin_net $inst SCD]] getInst]
    if {![string match {u_regs/count_q*} [string map {\\ ""} [$upstream getName]]]} {
        continue
    }
    set reach [distance [centre $inst] $flop_centre]
    if {$link eq "" || $reach < $link_reach} {
        set link [list $upstream $inst]
        set link_reach $reach
    }
}
if {$link eq ""} {
    error "eco: no chain link between two register block counters"
}
lassign $link upstream downstream
puts "eco: chain link [$upstream getName] -> [$downstream getName]"
set from [centre $upstream]
set scan_net [pin_net $upstream Q]
set left $new_flops
while {[llength $left]} {
    set next ""
    foreach flop $left {
        set reach [distance [centre $flop] $from]
        if {$next eq "" || $reach < $next_reach} {
            set next $flop
            set next_reach $reach
        }
    }
    [$next findITerm SCD] connect $scan_net
    set scan_net [pin_net $next Q]
    set from [centre $next]
    set left [lsearch -all -inline -not -exact $left $next]
}
move_pin [$downstream findITerm SCD] $scan_net

# REPAIR
# Only nets that the ECO changed or added are repaired. Every other signal net
# is held with dont_touch while repair runs, and so are the leaves that took
# new flops, which keep the tree's cells.
set held_nets {}
foreach net [lsort -unique $new_leaves] {
    $net setDoNotTouch 1
    lappend held_nets $net
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] unchanged nets held from repair"

set repair_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $repair_dont_use
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 400
unset_dont_use $repair_dont_use
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Cells of release 1.1 keep their size, so that none needs a new place. A
# dont_touch on them would also bar buffers in front of their pins (RSZ-3006).
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [$db findMaster [dict get $before_masters $name]]
        incr restored
    }
}
puts "eco: $restored resized cells of release 1.1 given their size back"
legalise

# CELLS ADDED
set kinds [dict create flops 0 ties 0 logic 0 buffers 0 "hold buffers" 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_masters $name]} {
        if {[dict get $before_masters $name] ne $master} {
            error "eco: $name was resized from [dict get $before_masters $name] to $master"
        }
        continue
    }
    if {[string match sg13g2_sdf* $master]} {
        dict incr kinds flops
    } elseif {$master eq "sg13g2_tiehi"} {
        dict incr kinds ties
    } elseif {[string match eco_result_count_* $name]} {
        dict incr kinds logic
    } elseif {[string match sg13g2_dlygate* $master]} {
        dict incr kinds "hold buffers"
    } else {
        dict incr kinds buffers
    }
}
puts "eco: cells added by kind: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

# NETS TO REROUTE
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net])} {
        continue
    }
    # The incremental router stops on a tree net with the wide rule (GRT-0183).
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted changed nets removed"
global_route -end_incremental

# The detailed route follows in a session of its own (flow/eco/route.tcl, step signals).
orfs_write_db $::env(RESULTS_DIR)/6_eco_retry.odb
