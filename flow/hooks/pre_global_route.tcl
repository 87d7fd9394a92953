source rules/placement_padding.tcl
source flow/hooks/route_layers.tcl

# CLOCK TRUNKS
source rules/clock_trunks.tcl
clock_trunks::apply
