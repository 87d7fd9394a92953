source rules/placement_padding.tcl

source flow/hooks/sram_clock.tcl
sram_clock::detach

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. The tree builder
# repairs its nets against this limit at the slow corner, which leaves about
# that at typical.
set_max_transition 0.20 -clock_path [all_clocks]
