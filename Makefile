FLOW_HOME ?= /opt/orfs/flow
WORK_HOME = build/flow
RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/base
FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME)
OPENROAD  = openroad -no_init -exit -threads 8
MODES     = func shift

# Timing views for the checks, read at the slow corner.
SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth floorplan place route gds signoff cells check-floorplan check-place ci-place early \
        report-place congestion picture clean ci

# FLOW STAGES
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan
	$(MAKE) --no-print-directory check-floorplan

place:
	$(FLOW) place
	$(MAKE) --no-print-directory check-place

route:
	$(FLOW) route

gds:
	$(FLOW) finish

signoff: gds
	signoff run signoff/garwolin_vdi.toml

# CI: through global placement, then the checks on that database
ci-place:
	$(FLOW) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# CHECKS
# Each fails on an unconstrained endpoint, an SDC object that matches nothing,
# an illegal macro or a supply pin off the grid.
check-floorplan:
	$(MAKE) --no-print-directory check-place CHECK_ODB=$(RESULTS)/2_floorplan.odb

CHECK_ODB ?= $(RESULTS)/3_place.odb
check-place:
	@for mode in $(MODES); do \
	  VDI_CHECK_ODB=$(CHECK_ODB) VDI_CHECK_SDC=flow/constraints/$$mode.sdc VDI_CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD) scripts/check_layout.tcl > $(WORK_HOME)/check_$$mode.log 2>&1; \
	  status=$$?; tail -n 25 $(WORK_HOME)/check_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "check failed in mode $$mode"; exit 1; fi; \
	done

# REPORTS
# Timing at both corners with ideal clocks, early global route, and the
# picture for the run records
report-place:
	@for mode in $(MODES); do \
	  VDI_REPORT_ODB=$(RESULTS)/3_place.odb VDI_REPORT_SDC=flow/constraints/$$mode.sdc \
	    $(FLOW) run RUN_SCRIPT=scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report_$$mode; \
	done

congestion:
	VDI_CONGESTION_ODB=3_place.odb $(FLOW) run RUN_SCRIPT=scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion_early

picture:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(RESULTS)/3_place.odb VDI_PICTURE_PNG=runs/placed.png \
	  $(OPENROAD) scripts/layout_picture.tcl

# Cells by unit at synthesis
cells:
	VDI_SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/synth_cells.tcl

# Early sign-off of the constraints on the placed database
early:
	signoff run signoff/garwolin_vdi.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/signoff_early

clean:
	rm -rf $(WORK_HOME)

# LANDING CHECKS
ci:
	checks/ci.sh
