source rules/placement_padding.tcl

source flow/hooks/sram_clock.tcl
sram_clock::detach
