# CLOCKS
create_clock -name core_clk -period 9.523 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional use ties test_mode low: the core reset passes its synchroniser
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional use, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: PIXEL AND RESULT PORTS
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_valid pix_sop pix_tag[*] pix_data[*]}]
set_input_delay {*}$core_outside -max 3.8 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

set result_outputs [get_ports {res_valid res_beat[*] res_pos[*] res_data[*]}]
set_output_delay {*}$core_outside -max 4.8 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Bounded rather than timed: core_rst_n is asynchronous to core_clk and only
# reaches the first stage of the reset synchroniser, so it has no hold check.
# The zero input delay only gives the bound a start.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 9.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# AHB_HCLK: AHB-LITE PORTS
# ahb_hresetn is released synchronously to ahb_hclk, so it is an AHB input.
set ahb_outside [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# CLOCK CROSSING
# The two clocks are asynchronous. Every path between them either enters a
# two-stage synchroniser or starts at a register that the handshake holds
# still while the other side samples it, so it gets a bound on its delay,
# measured without clock latency, and no hold check.
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# SCAN PORTS
# The chains carry data only in shift. In functional use scan_in is held low,
# and scan_out is not read. A nominal 1 ns outside leaves the path from the
# last flop of a chain, which can sit anywhere on the die, most of the cycle.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
