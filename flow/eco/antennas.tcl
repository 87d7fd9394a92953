# ANTENNA REPAIR AFTER THE ECO ROUTE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_route.odb
set_dont_use $::env(DONT_USE_CELLS)

source flow/hooks/fastroute.tcl
source flow/hooks/route_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# CELL NAMES
# Antenna repair names its cells ANTENNA_1, ANTENNA_2 and so on, and crashed
# (signal 11) on a name that the first route had already given, once the ECO
# had removed some of those cells. The cells of earlier routes are renamed.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
        $inst rename "[string tolower [$inst getName]]_$::env(FLOW_VARIANT)"
        incr renamed
    }
}
puts "eco: $renamed antenna cells of earlier routes renamed"

# PADDING SITES HELD
source rules/placement_padding.tcl
source flow/eco/padding_keepers.tcl
padding_keepers::place $padded_masters

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
padding_keepers::release
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# Written ahead of the extraction, which drops the routed wires' patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_IN_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING ESTIMATE
# With the flow's extraction. Sign-off extracts again from the written
# database.
set ::clock_tree_built 1
read_sdc $::env(VDI_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_flow.spef
read_spef $::env(RESULTS_DIR)/6_eco_flow.spef
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst ""
        foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts "eco after: $corner $delay slack $worst (flow extraction)"
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
