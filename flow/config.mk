export DESIGN_NAME     = garwolin_vdi
export DESIGN_NICKNAME = garwolin_vdi
export PLATFORM        = ihp-sg13g2

# Every run uses the same thread count, in CI too.
export NUM_CORES = 8

# SOURCES
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE      = flow/constraints/func.sdc
export VDI_SDC_FILE  = $(SDC_FILE)

# MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Both corners are loaded in every stage, so repair sees slow setup and fast hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# Synthesis maps against the slow corner.
export LIB_FILES      = $(SLOW_LIB_FILES)

# The footprint hook places pins only. Keep the pad views out.
export LOAD_ADDITIONAL_FILES = 0

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9523
export REMOVE_ABC_BUFFERS     = 1

# FLOORPLAN
# The core is the 2:1 rectangle that holds the first synthesis at 50%, in
# steps of five rows (make outline). The left and bottom margins put the core
# origin on the row grid and on the reserved-track grid of Metal4 (2.4 um) and
# Metal5 (2.1 um). The right margin is 8.4 um wider, so that the die is 2:1 as
# well.
export VDI_CORE_HEIGHT = 1360.80
VDI_OUTLINE := $(shell awk -v height=$(VDI_CORE_HEIGHT) 'BEGIN { \
  left = 33.6; bottom = 18.9; \
  die_h = height + 2 * bottom; die_w = 2 * die_h; \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f", left, bottom, left + 2 * height, bottom + height, die_w, die_h }')
export CORE_AREA := $(wordlist 1,4,$(VDI_OUTLINE))
export DIE_AREA  := 0 0 $(wordlist 5,6,$(VDI_OUTLINE))

# CLOCK TRUNKS
# Release 1.1's stages and ECO rounds classify tree nets as release 1.1 was
# built (flow/hooks/trunk_rule.tcl), so that its database, the start of
# release 1.2's ECO, is rebuilt as the chip holds it.
export VDI_TRUNKS_AS_RELEASE_1_1 = 1

export MAKE_TRACKS         = flow/hooks/make_tracks.tcl
export FOOTPRINT_TCL       = flow/hooks/pins.tcl
export VDI_PIN_ORDER       = doc/pin_order
export POST_FLOORPLAN_TCL  = flow/hooks/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/hooks/macro_place.tcl
export TAPCELL_TCL         = flow/hooks/tapcell.tcl
export PDN_TCL             = flow/hooks/pdn.tcl
export POST_PDN_TCL        = flow/hooks/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = flow/hooks/scan_stitch.tcl
export VDI_SCAN_CHAINS        = build/scan/chains.tsv
export PRE_RESIZE_TCL         = flow/hooks/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL   = rules/placement_padding.tcl
export POST_DETAIL_PLACE_TCL  = flow/hooks/supply_connect.tcl
export TNS_END_PERCENT        = 100
# Routed wires added up to 20% to the slew and load that repair left at
# global route, on SRAM pins with limits of 0.595 ns and 64 fF (run 04).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# CLOCK TREE
# Leaves obey the library's fanout limit of 8. Buffers every 100 um gave 14
# to 15 levels of sg13g2_buf_16 and 2.3 ns of insertion (run 23). At 200 um
# the tree had 1.8 ns, too little for the SRAM branch to lead by 0.9 ns at
# the far macros, so buffers stand every 150 um (run 25).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 150
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = flow/hooks/post_cts.tcl
# Repair at global route aims 0.10 ns above the hold limit, for what the
# routed wires and sign-off's via resistances take (up to 0.16 ns on scan
# paths from placement parasitics, run 04). The tree stage's first pass on
# placement parasitics aims 0.05 ns above (flow/hooks/post_cts.tcl): at
# 0.15 ns it had put 1,023 hold buffers in place, two thirds of them on
# endpoints within 0.1 ns of the limit (run 25).
export HOLD_SLACK_MARGIN      = 0.10

# ROUTING
# Signals stay on Metal2 to Metal5. TopMetal1 carries the supply only, and
# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export FASTROUTE_TCL         = flow/hooks/fastroute.tcl
# Repair of slew, load and hold runs again on global-route parasitics. It had
# stopped in the incremental routes on tree nets across an accumulator macro
# and on the channel mouths (GRT-0232, runs 05 to 07). With the trunks routed
# first and no register behind an accumulator macro it ran through twice (run
# 25) and stopped once on the mouths (run 26), so the incremental routes keep
# their overflow (flow/hooks/pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL  = flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/post_global_route.tcl
# Antenna repair at global route stopped the stage in an incremental route
# (GRT-0183, run 04), so antennas are left to the repair after detailed
# routing. That repair places its diodes beside flops whatever padding the
# session holds (run 07).
export SKIP_ANTENNA_REPAIR   = 1
export PRE_DETAIL_ROUTE_TCL  = rules/placement_padding.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
