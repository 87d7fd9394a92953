# The abstract as the flow's obstructions leave it: the reserved Metal4 and
# Metal5 tracks stay blocked.
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_factor 0 $::env(VIEWS_LEF)
