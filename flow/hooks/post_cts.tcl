# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only now. The
# flow has dropped SDC_FILE by this stage, so the path comes in its own name.
set ::clock_tree_built 1
read_sdc $::env(VDI_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
