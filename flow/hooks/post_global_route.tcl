source flow/hooks/trunk_rule.tcl
clock_trunks::clip_guides 0.4

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect

# CLOCK INSERTION
source flow/hooks/clock_report.tcl
clock_report::leaves core_clk slow global_route
source flow/hooks/sram_clock.tcl
sram_clock::report
