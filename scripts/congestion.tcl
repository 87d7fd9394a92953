source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(VDI_CONGESTION_ODB)] 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
source flow/hooks/route_layers.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_early.rpt -verbose
