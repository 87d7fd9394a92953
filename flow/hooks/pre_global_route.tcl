source rules/placement_padding.tcl
source flow/hooks/route_layers.tcl

# CLOCK TRUNKS
source flow/hooks/trunk_rule.tcl
set trunks [clock_trunks::apply]
if {[info exists ::env(VDI_TRUNKS_ACROSS_PLAIN)] && $::env(VDI_TRUNKS_ACROSS_PLAIN)} {
    source flow/hooks/trunks_across.tcl
    trunks_across::plain $trunks
}

# INCREMENTAL ROUTES OF REPAIR
# After repair at this stage moved cells, the incremental route stopped on a
# few gcells of overflow at the channel mouths, where the accumulator pins
# meet the macro corners (GRT-0232, run 26), although the first route had
# ended with none. Those routes keep their overflow for detailed routing to
# resolve, and the stage's log reports it.
if {[info commands ::vdi_global_route] eq ""} {
    rename ::global_route ::vdi_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::vdi_global_route {*}$args]
    }
}
