# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only now. The
# flow has dropped SDC_FILE by this stage, so the path comes in its own name.
set ::clock_tree_built 1
read_sdc $::env(VDI_SDC_FILE)
estimate_parasitics -placement

# EARLY SRAM BRANCH
source flow/hooks/sram_clock.tcl
sram_clock::attach

# REGISTERS ON UPPER TREE NETS
source flow/hooks/clock_sinks.tcl
clock_sinks::split
clock_sinks::pull_across
if {[info exists ::env(VDI_TREE_ROUND_MACROS)] && $::env(VDI_TREE_ROUND_MACROS)} {
    source flow/hooks/trunks_across.tcl
    trunks_across::place_buffers
}
estimate_parasitics -placement

# SHIFT PATHS
# From here on scan_en is left free and scan_in arrives as early as in shift,
# so that hold repair also sees each chain from its port and from each flop to
# the next. The func SDC on disk holds both constant.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_in[*]}]

# REPAIR
# A first pass on placement parasitics, 0.05 ns above the hold limit. Repair
# at global route takes the rest.
set global_route_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $global_route_margin
detailed_placement
check_placement -verbose
global_connect
sram_clock::report

# TRUNK PIN COLUMNS
# Moved cells go to free sites only, so the placement stays legal.
source rules/placement_padding.tcl
source flow/hooks/trunk_rule.tcl
clock_trunks::align_pins $padded_masters 1
check_placement -verbose

# CLOCK INSERTION
source flow/hooks/clock_report.tcl
estimate_parasitics -placement
clock_report::leaves core_clk slow cts
