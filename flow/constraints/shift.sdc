# CLOCKS
# The tester drives both clock pins at 25 MHz from one source, so the two
# clocks are one synchronous pair in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]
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
# Test mode bypasses the core reset synchroniser and holds every clock gate
# open, so all flops see the free-running clocks.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: PIXEL, RESULT AND SCAN PORTS
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_valid pix_sop pix_tag[*] pix_data[*]}]
set_input_delay {*}$core_outside -max 3.8 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

set result_outputs [get_ports {res_valid res_beat[*] res_pos[*] res_data[*]}]
set_output_delay {*}$core_outside -max 4.8 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 16.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 16.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Bounded rather than timed: core_rst_n comes from the tester with no
# relation to the clock edges, and in test mode it drives the core reset
# directly, so it has no hold check. The zero input delay only gives the
# bound a start.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 9.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# AHB_HCLK: AHB-LITE PORTS
set ahb_outside [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# CLOCK CROSSING
# In shift every flop loads its scan input, so the data paths from ahb_hclk
# into core_clk flops end at D pins that are not selected, and their hold is
# cut. The chain's own crossing through the lockup latch ends at SCD and
# keeps its checks.
set core_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ahb_hclk] -to $core_data_pins
