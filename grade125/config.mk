# The 125 MHz speed grade: release 1.x's flow settings (flow/config.mk) on the
# grade's design (grade125/copy.sh), with its own constraints, period and
# floorplan parameters. make runs it with FLOW_VARIANT=grade125.
include flow/config.mk

# Two runs side by side, release 1.1's at 8 threads and the grade's at 7,
# keep to the 15 cores.
export NUM_CORES = 7

# SOURCES
GRADE_DESIGN ?= build/grade125/design
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)/design.json'))['files']))")
export SDC_FILE      = grade125/constraints/func.sdc
export VDI_SDC_FILE  = $(SDC_FILE)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 8000

# SCAN
export VDI_SCAN_CHAINS = build/grade125/scan/chains.tsv

# CLOCK TRUNKS
# The grade is laid out anew, so it takes the trunk rule as the requirements
# give it: a tree net that also drives register or macro clock pins is a trunk.
export VDI_TRUNKS_AS_RELEASE_1_1 = 0

# CLOCK TREE AND GLOBAL ROUTE
# Tree buffers whose wires go round a macro move to the side where those wires
# are shortest, and trunks whose driver and a load still lie on opposite sides
# of a macro take the default rule (flow/hooks/trunks_across.tcl).
export VDI_TREE_ROUND_MACROS   = 1
export VDI_TRUNKS_ACROSS_PLAIN = 1

# ECO ROUNDS
# The rounds judge SRAM outputs 2% below their load limit, since sign-off read
# one 0.06% over where the round read it within (flow/eco/macro_load_margin.tcl).
export VDI_ECO_MACRO_LOAD_MARGIN = 2
