read_liberty -lib build/result_count/delta/stdcell_slow.lib
read_verilog -sv eco/result_count/delta.sv
hierarchy -check -top result_count_delta
setattr -mod -set keep_hierarchy 1 result_count_event result_count_hold
synth -top result_count_delta
abc -liberty build/result_count/delta/stdcell_slow.lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
opt_clean -purge
check -assert
stat -liberty build/result_count/delta/stdcell_slow.lib
write_json build/result_count/delta/delta.json
write_verilog -noattr build/result_count/delta/delta.v
