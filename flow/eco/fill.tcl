# FILLERS IN A SESSION OF THEIR OWN
# The antenna session's filler step left the padding sites of flops empty,
# also with the padding set to zero, and a gap of one or two sites between
# two flops breaks the NWell and pSD spacing (NW.b 357, pSD.b 133 in run 12).
# Without padding in the session every gap is filled.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
