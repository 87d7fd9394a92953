source rules/placement_padding.tcl

# CLOCK WIRES
# The trunks run on Metal4 and Metal5, but the platform estimates every clock
# wire at 2.49 ohm/um, nearly four times their resistance. The long SRAM lines
# and the top levels of the tree are priced at the mean of the two layers.
set_wire_rc -clock -resistance 6.58e-04 -capacitance 1.26e-04

source flow/hooks/sram_clock.tcl
sram_clock::detach

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. The tree builder
# repairs its nets against this limit at the slow corner, which leaves about
# that at typical.
set_max_transition 0.20 -clock_path [all_clocks]
