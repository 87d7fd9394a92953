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
# The die is a 2:1 rectangle set by the core height, which is rounded down to
# whole rows. The margins put the core origin on the row grid and on the
# reserved-track grid of Metal4 (2.4 um) and Metal5 (2.1 um).
export VDI_CORE_HEIGHT = 1325
VDI_OUTLINE := $(shell awk -v height=$(VDI_CORE_HEIGHT) 'BEGIN { \
  margin_x = 33.6; margin_y = 18.9; \
  die_h = int(height / 3.78) * 3.78 + 2 * margin_y; die_w = 2 * die_h; \
  printf "%.3f %.3f %.3f %.3f", margin_x, margin_y, die_w, die_h }')
export CORE_AREA := $(shell echo $(VDI_OUTLINE) | awk '{ printf "%.3f %.3f %.3f %.3f", $$1, $$2, $$3 - $$1, $$4 - $$2 }')
export DIE_AREA  := $(shell echo $(VDI_OUTLINE) | awk '{ printf "0 0 %.3f %.3f", $$3, $$4 }')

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
export PRE_RESIZE_TCL         = flow/hooks/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL   = rules/placement_padding.tcl
export POST_DETAIL_PLACE_TCL  = flow/hooks/supply_connect.tcl
export TNS_END_PERCENT        = 100

# CLOCK TREE
# Leaves and the root obey the library's fanout limit of 8.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = rules/placement_padding.tcl
export POST_CTS_TCL           = flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ROUTING
export FASTROUTE_TCL         = flow/hooks/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/supply_connect.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
