# Slow and fast loaded together, as the flow's own sessions have them. The
# fast model written here takes the slow clock-to-output.
define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
write_timing_model -scene fast -library_name $library -cell_name garwolin_vdi $::env(VIEWS_LIBERTY)
