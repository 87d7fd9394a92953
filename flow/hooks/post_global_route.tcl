source rules/clock_trunks.tcl
clock_trunks::clip_guides 0.4

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect
