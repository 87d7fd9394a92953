# DETAILED ROUTE OF THE CLOCK TRUNKS AND OF AN ECO ROUND
# The flow's step first routes the trunks of the global route (5_1_grt.odb) in
# place, before the detailed route of the other nets. A detailed route in the
# global routing session kept to the layers of that session and gave the
# trunks 1,012 shapes below Metal4 (run 21). The file is written only when a
# trunk was routed, so that make does not route again.
# An ECO round takes three sessions, each reading the database that the step
# before wrote:
#   trunks   the trunks that lost their wires, alone on Metal4 and Metal5
#            (rules/clock_trunks.tcl). A signal of the earlier route that the
#            pass names in a violation with a trunk (one over a trunk pin)
#            loses its wire, and so does the trunk.
#   retry    a second such pass for the trunks that lost their wires.
#   signals  every other net, on every layer.
# A detailed route after a pass on Metal4 and Metal5 only in the same session
# took 35 minutes for its first tenth (run 20), hence a session a step.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(ECO_ROUTE_STEP)
set steps {first {5_1_grt 5_1_grt} trunks {6_eco_placed 6_eco_trunks} retry {6_eco_trunks 6_eco_retry}
    signals {6_eco_retry 6_eco_route}}
if {![dict exists $steps $step]} {
    error "eco route: unknown step $step"
}
lassign [dict get $steps $step] input output
read_db $::env(RESULTS_DIR)/$input.odb
set_dont_use $::env(DONT_USE_CELLS)

source flow/hooks/fastroute.tcl
source flow/hooks/route_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
source flow/hooks/trunk_rule.tcl

switch $step {
    first {
        set unrouted 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] eq "NULL" && [$net getSigType] eq "CLOCK" && ![$net isSpecial]
                && [clock_trunks::is_trunk $net]} {
                incr unrouted
            }
        }
        if {!$unrouted} {
            puts "Clock trunks first: every trunk is routed, $output.odb kept"
            exit
        }
        clock_trunks::route_first $::env(REPORTS_DIR)/5_1_trunks_drc.rpt 0 -droute_end_iter 8 -verbose 1
    }
    trunks {
        clock_trunks::route_first $::env(REPORTS_DIR)/eco_trunks_drc.rpt 1 -droute_end_iter 8 -verbose 0
    }
    retry {
        clock_trunks::route_first $::env(REPORTS_DIR)/eco_trunks_retry_drc.rpt 0 -droute_end_iter 8 -verbose 0
    }
    signals {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
}
orfs_write_db $::env(RESULTS_DIR)/$output.odb
