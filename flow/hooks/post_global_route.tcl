source rules/clock_trunks.tcl
clock_trunks::clip_guides 0.4

# CLOCK TRUNKS FIRST
# The trunks are routed here, alone on Metal4 and Metal5, before the detailed
# route of the other nets (rules/clock_trunks.tcl), and go into 5_1_grt.odb
# with their wires. The other nets are routed in a session of their own: after
# a pass on Metal4 and Metal5 only, a detailed route in the same session took
# 35 minutes for its first tenth (run 20). A trunk left in a violation loses
# its wire and is routed with the signals.
clock_trunks::route_first $::env(REPORTS_DIR)/5_1_trunks_drc.rpt 0 -droute_end_iter 8 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect
