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

.PHONY: signoff-release-1 signoff-release-checks signoff-grade-own signoff-grade-compare eco-design eco-synth eco-delta eco-result-count eco-result-count-steps signoff-eco signoff-eco-checks synth floorplan place cts route gds eco1 eco2 eco signoff cells check-floorplan check-place ci-place early \
        report-place report-stage congestion congestion-picture picture picture-routed outline clean ci own-checks views \
        integration own-checks-eco views-eco integration-eco compare-views

# FLOW STAGES
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan
	$(MAKE) --no-print-directory check-floorplan

place:
	$(FLOW) place
	$(MAKE) --no-print-directory check-place

cts:
	$(FLOW) cts

# The clock trunks are routed alone on Metal4 and Metal5 between global and
# detailed routing, in a session of their own (flow/eco/route.tcl, step first).
# The global router can stop on a trunk with the wide rule in its congestion
# iterations (GRT-0183, heap underflow, run 28). The stage then runs again with
# that trunk at the default rule, up to three times.
GRT_LOG = $(WORK_HOME)/logs/ihp-sg13g2/garwolin_vdi/base/5_1_grt.log
route:
	plain=""; \
	for attempt in 1 2 3 4; do \
	  if VDI_PLAIN_TRUNKS="$$plain" $(FLOW) $(RESULTS)/5_1_grt.odb; then break; fi; \
	  net=$$(sed -n 's/.*GRT-0183\] Net \([^:]*\): heap underflow.*/\1/p' $(GRT_LOG) | tail -n 1); \
	  if [ -z "$$net" ] || [ $$attempt -eq 4 ]; then exit 1; fi; \
	  echo "route: global route again with $$net at the default rule"; \
	  plain="$$plain $$net"; \
	done
	ECO_ROUTE_STEP=first $(FLOW) run RUN_SCRIPT=flow/eco/route.tcl RUN_LOG_NAME_STEM=5_1_trunks
	$(FLOW) route

gds: route
	$(FLOW) finish

# ECO on the routed database in three rounds, each timed with sign-off's
# extraction of its input. The last round's variant ends the flow.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/eco
# Release 1.1's rounds pick the trunks to route again as release 1.1 was built
# (flow/hooks/trunk_rule.tcl).
RELEASE_1_1_ROUND = WORK_HOME=$(WORK_HOME) VDI_TRUNKS_AS_RELEASE_1_1=1 flow/eco/round.sh
eco1: gds
	$(RELEASE_1_1_ROUND) $(RESULTS) eco1

eco2: eco1
	$(RELEASE_1_1_ROUND) $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/eco1 eco2

eco: eco2
	$(RELEASE_1_1_ROUND) $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/eco2 eco

# The grade builds beside release 1.1 (7 and 8 threads). Once release 1.2's
# ECO is built, release 1.x's checks run beside the grade's sign-off, own
# checks and views. The grade's view comparison and path groups read release
# 1.2's views and sign-off, so they come last. Every step runs, and the target
# fails if any of them failed. A sign-off run counts only with the verdict
# SIGNOFF PASS: an open item (SIGNOFF OPEN) exits 0 but fails here.
signoff:
	mkdir -p $(GRADE_OUT) build/verdicts
	status=0; \
	$(MAKE) --no-print-directory grade-eco >$(GRADE_OUT)/build.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory eco-result-count || status=1; \
	$(MAKE) --no-print-directory signoff-release-checks >build/verdicts/release_checks.log 2>&1 & release=$$!; \
	if wait $$grade; then \
	  $(MAKE) --no-print-directory signoff-grade-own || status=1; \
	else \
	  status=1; echo "the grade's build failed, see $(GRADE_OUT)/build.log"; \
	fi; \
	wait $$release || status=1; \
	cat build/verdicts/release_checks.log; \
	$(MAKE) --no-print-directory signoff-grade-compare || status=1; \
	exit $$status

# The sign-off command first, then the measurements that it leaves to us, for
# release 1.1 and then for the ECO of release 1.2.
signoff-release-1: eco
	$(MAKE) --no-print-directory eco-result-count-steps
	$(MAKE) --no-print-directory signoff-release-checks

signoff-release-checks:
	status=0; \
	mkdir -p build/verdicts; \
	signoff run signoff/garwolin_vdi.toml -j 8 --record 2>&1 | tee build/verdicts/garwolin_vdi.log; \
	tail -n 1 build/verdicts/garwolin_vdi.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory integration || status=1; \
	$(MAKE) --no-print-directory signoff-eco-checks || status=1; \
	exit $$status

FINAL_ODB = $(ECO_RESULTS)/6_final.odb

own-checks:
	status=0; \
	VDI_RESULTS=$(ECO_RESULTS) checks/run_own_checks.sh || status=1; \
	checks/scan_shift/run.sh $(FINAL_ODB) || status=1; \
	checks/reset_xprop/run.sh $(ECO_RESULTS)/6_final.v build/checks/reset_xprop_final || status=1; \
	checks/reset_xprop/selftest.sh || status=1; \
	openroad -python -exit checks/floorplan_check.py -- $(FINAL_ODB) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views take sign-off's SPEF of each corner, so they need a sign-off run on
# the same database. The view checks must also reject a fast model of either
# mode from a two-corner session, a shift model without scan input arcs, an
# abstract that keeps the reserved-track obstructions, a SPEF with a net that
# the database does not have and an abstract whose straps are wider than drawn.
views:
	scripts/handoff/views.sh $(FINAL_ODB)
	tests/cases/views_wrong_corner.sh
	tests/cases/views_missing_scan_arcs.sh
	tests/cases/views_kept_obstructions.sh
	tests/cases/views_unmapped_name.sh
	tests/cases/views_wide_straps.sh

# INTEGRATION TRIAL
# The block is placed against the frame receiver from the views alone. The
# trial must also reject a pin order with two pins swapped and an abstract with
# one bottom pin moved.
integration:
	status=0; \
	scripts/handoff/integration_trial.sh build/views build/integration/views || status=1; \
	tests/cases/integration_swapped_pins.sh || status=1; \
	tests/cases/integration_moved_pin.sh || status=1; \
	exit $$status

# RELEASE 1.2: RESULT_COUNT AS A FUNCTIONAL ECO ON RELEASE 1.1
# The RTL, model and bench of release 1.1 stay as they are. The patches in
# eco/result_count/ are applied to a copy under build/result_count/design.
ECO_DESIGN = build/result_count/design
eco-design:
	eco/result_count/copy.sh $(ECO_DESIGN)

# The patched copy through the flow's own synthesis, for equivalence
ECO_SYNTH = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/result_count_synth
eco-synth: eco-design
	$(FLOW) FLOW_VARIANT=result_count_synth \
	  VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)/design.json"))["files"]))')" \
	  $(ECO_SYNTH)/1_2_yosys.v

# The logic that the ECO adds, mapped to the slow corner's cells
ECO_DELTA = build/result_count/delta
eco-delta:
	mkdir -p $(ECO_DELTA)
	ln -sfn $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_DELTA)/stdcell_slow.lib
	yosys -q -l $(ECO_DELTA)/yosys.log eco/result_count/delta.ys
	python3 eco/result_count/delta_tcl.py $(ECO_DELTA)/delta.json $(ECO_DELTA)/delta.tcl

# The ECO on release 1.1's final database, each step timed. The *-steps and
# *-checks targets skip the phony chain of release 1.1, for make signoff,
# which has just built it.
eco-result-count: eco
	$(MAKE) --no-print-directory eco-result-count-steps

eco-result-count-steps: eco-synth eco-delta
	WORK_HOME=$(WORK_HOME) eco/result_count/run.sh $(ECO_RESULTS) result_count

# Sign-off of the ECO's configuration, then the own checks, views and trial on
# the ECO's database. Every step runs, and the target fails if any failed.
signoff-eco: eco-result-count
	$(MAKE) --no-print-directory signoff-eco-checks

signoff-eco-checks:
	status=0; \
	mkdir -p build/verdicts; \
	signoff run signoff/garwolin_vdi_eco1.toml -j 8 --record 2>&1 | tee build/verdicts/garwolin_vdi_eco1.log; \
	tail -n 1 build/verdicts/garwolin_vdi_eco1.log | grep -q '^SIGNOFF PASS' || status=1; \
	python3 eco/result_count/worst_paths.py build/signoff/garwolin_vdi build/signoff/garwolin_vdi_eco1 \
	  | tee build/result_count/worst_paths.md || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory integration-eco || status=1; \
	$(MAKE) --no-print-directory compare-views || status=1; \
	exit $$status

# Checks and views of the ECO's database go under build/result_count, beside
# release 1.1's, which they must not overwrite.
RESULT_COUNT_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/result_count
RESULT_COUNT_ODB = $(RESULT_COUNT_RESULTS)/6_final.odb
RESULT_COUNT_OUT = build/result_count
RESULT_COUNT_VIEWS = $(RESULT_COUNT_OUT)/views
RESULT_COUNT_SPEF = build/signoff/garwolin_vdi_eco1/parasitics
RESULT_COUNT_CHAINS = $(RESULT_COUNT_OUT)/scan/chains.tsv

# The clock check extracts the routed wires itself, as for release 1.1. The
# ECO's chains are traced from its database, and must hold every scan flop.
own-checks-eco: eco-design
	status=0; \
	VDI_RESULTS=$(RESULT_COUNT_RESULTS) OWN_CHECKS_OUT=$(RESULT_COUNT_OUT)/checks/own \
	  CLOCKS_OUT=$(RESULT_COUNT_OUT)/checks/clocks checks/run_own_checks.sh || status=1; \
	SCAN_SHIFT_OUT=$(RESULT_COUNT_OUT)/scan/shift checks/scan_shift/run.sh $(RESULT_COUNT_ODB) || status=1; \
	openroad -python -exit checks/scan_shift/coverage.py -- $(RESULT_COUNT_ODB) \
	  $(RESULT_COUNT_OUT)/scan/shift/traced_chains.tsv --reference build/scan/chains.tsv || status=1; \
	tests/cases/scan_coverage_dropped_flop.sh $(RESULT_COUNT_ODB) $(RESULT_COUNT_OUT)/scan/shift/traced_chains.tsv \
	  $(RESULT_COUNT_OUT)/scan/coverage_dropped_flop || status=1; \
	checks/reset_xprop/run.sh $(RESULT_COUNT_RESULTS)/6_final.v $(RESULT_COUNT_OUT)/checks/reset_xprop_final || status=1; \
	XPROP_DESIGN_JSON=$(ECO_DESIGN)/design.json XPROP_SELFTEST_OUT=$(RESULT_COUNT_OUT)/checks/reset_xprop_selftest \
	  XPROP_DAMAGE_PATCH=tests/cases/reset_xprop_no_reset_result_count.patch checks/reset_xprop/selftest.sh || status=1; \
	openroad -python -exit checks/floorplan_check.py -- $(RESULT_COUNT_ODB) || status=1; \
	exit $$status

views-eco:
	mkdir -p $(dir $(RESULT_COUNT_CHAINS))
	timeout 600 openroad -python -exit checks/scan_shift/trace_chains.py -- $(RESULT_COUNT_ODB) $(RESULT_COUNT_CHAINS)
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) VIEWS_SIGNOFF_SPEF=$(RESULT_COUNT_SPEF) VIEWS_SCAN_CHAINS=$(RESULT_COUNT_CHAINS) \
	  scripts/handoff/views.sh $(RESULT_COUNT_ODB)
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) tests/cases/views_wrong_corner.sh
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) tests/cases/views_missing_scan_arcs.sh
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) tests/cases/views_kept_obstructions.sh
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) tests/cases/views_unmapped_name.sh
	VIEWS_OUT=$(RESULT_COUNT_VIEWS) tests/cases/views_wide_straps.sh

# The trial's two damaged cases write to build/integration/cases whatever
# views they read, so they run with release 1.1's views only.
integration-eco:
	scripts/handoff/integration_trial.sh $(RESULT_COUNT_VIEWS) $(RESULT_COUNT_OUT)/integration/trial

# Pins, size, pin order and outline must equal release 1.1's, and every port,
# arc and corner of its Liberty models must still be there. Figures that moved
# by more than 1% are listed.
compare-views:
	status=0; \
	scripts/handoff/compare_views.sh build/views $(RESULT_COUNT_VIEWS) $(RESULT_COUNT_OUT)/compare || status=1; \
	tests/cases/compare_views_moved_pin.sh build/views $(RESULT_COUNT_VIEWS) \
	  $(RESULT_COUNT_OUT)/compare/cases/moved_pin || status=1; \
	tests/cases/compare_views_lost_arc.sh build/views $(RESULT_COUNT_VIEWS) \
	  $(RESULT_COUNT_OUT)/compare/cases/lost_arc || status=1; \
	exit $$status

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

# The same with propagated clocks on a later stage, with SRAM input hold and
# the hold cells
REPORT_ODB ?= $(RESULTS)/4_cts.odb
report-stage:
	@for mode in $(MODES); do \
	  VDI_REPORT_ODB=$(REPORT_ODB) VDI_REPORT_SDC=flow/constraints/$$mode.sdc \
	    $(FLOW) run RUN_SCRIPT=scripts/stage_report.tcl \
	    RUN_LOG_NAME_STEM=stage_report_$$(basename $(REPORT_ODB) .odb)_$$mode; \
	done

congestion:
	VDI_CONGESTION_ODB=3_place.odb $(FLOW) run RUN_SCRIPT=scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion_early

picture:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(RESULTS)/3_place.odb VDI_PICTURE_PNG=runs/placed.png \
	  $(OPENROAD) scripts/layout_picture.tcl

picture-routed:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(ECO_RESULTS)/6_final.odb VDI_PICTURE_PNG=runs/routed.png \
	  VDI_PICTURE_ROUTED=1 $(OPENROAD) scripts/layout_picture.tcl

# The register block's corner of the ECO's database, with the cells that the
# ECO added highlighted
picture-eco:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(RESULT_COUNT_ODB) VDI_PICTURE_PNG=runs/result_count.png \
	  VDI_PICTURE_HIGHLIGHT="eco_result_count_* u_regs/result_count_*" VDI_PICTURE_AREA="780 880 1140 1160" \
	  $(OPENROAD) scripts/layout_picture.tcl

# Core outline from the first synthesis
outline:
	python3 scripts/outline.py $(WORK_HOME)/reports/ihp-sg13g2/garwolin_vdi/base/synth_stat.txt $(CHECK_LIBS)

# Congestion map at global route, for the run records
CONGESTION_ODB ?= $(RESULTS)/4_cts.odb
CONGESTION_PNG ?= runs/congestion.png
congestion-picture:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(CONGESTION_ODB) VDI_PICTURE_PNG=$(CONGESTION_PNG) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(OPENROAD) scripts/congestion_picture.tcl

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

# RELEASE 2.0: THE 125 MHZ SPEED GRADE OF RELEASE 1.2
# A new implementation of the patched copy, from synthesis to GDS, with its own
# constraints (grade125/). It runs at 7 threads, so that it can run beside
# release 1.1's flow at 8.
GRADE_DESIGN  = build/grade125/design
GRADE_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=grade125/config.mk \
                WORK_HOME=$(WORK_HOME) FLOW_VARIANT=grade125
GRADE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/grade125
GRADE_ECO     = $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/grade125_eco
GRADE_ODB     = $(GRADE_ECO)/6_final.odb
GRADE_OUT     = build/grade125
GRADE_SDC     = grade125/constraints

.PHONY: grade-design grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds grade-eco \
        signoff-grade signoff-grade-checks own-checks-grade views-grade integration-grade compare-views-grade \
        grade-check-place picture-grade grade-bench-periods grade-path-groups

grade-design:
	grade125/copy.sh $(GRADE_DESIGN)

grade-synth: grade-design
	$(GRADE_FLOW) synth

grade-floorplan: grade-synth
	$(GRADE_FLOW) floorplan
	$(MAKE) --no-print-directory grade-check-place CHECK_ODB=$(GRADE_RESULTS)/2_floorplan.odb

grade-place: grade-floorplan
	$(GRADE_FLOW) place
	$(MAKE) --no-print-directory grade-check-place CHECK_ODB=$(GRADE_RESULTS)/3_place.odb

grade-cts: grade-place
	$(GRADE_FLOW) cts

# Global route runs once: the grade's tree keeps its nets off the macros, and a
# stop fails the target.
grade-route: grade-cts
	$(GRADE_FLOW) $(GRADE_RESULTS)/5_1_grt.odb
	ECO_ROUTE_STEP=first $(GRADE_FLOW) run RUN_SCRIPT=flow/eco/route.tcl RUN_LOG_NAME_STEM=5_1_trunks
	$(GRADE_FLOW) route

grade-gds: grade-route
	$(GRADE_FLOW) finish

GRADE_ROUND = WORK_HOME=$(WORK_HOME) VDI_DESIGN_CONFIG=grade125/config.mk VDI_SIGNOFF_CONFIG=signoff/garwolin_vdi_125.toml \
              VDI_FLOW_VARIANT=grade125 VDI_ECO_SKIP_IDLE=1 flow/eco/round.sh
grade-eco: grade-gds
	$(GRADE_ROUND) $(GRADE_RESULTS) grade125_eco1
	$(GRADE_ROUND) $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/grade125_eco1 grade125_eco2
	$(GRADE_ROUND) $(WORK_HOME)/results/ihp-sg13g2/garwolin_vdi/grade125_eco2 grade125_eco

grade-check-place:
	@for mode in $(MODES); do \
	  VDI_CHECK_ODB=$(CHECK_ODB) VDI_CHECK_SDC=$(GRADE_SDC)/$$mode.sdc VDI_CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD) scripts/check_layout.tcl > $(WORK_HOME)/check_grade125_$$mode.log 2>&1; \
	  status=$$?; tail -n 25 $(WORK_HOME)/check_grade125_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "check failed in mode $$mode"; exit 1; fi; \
	done

# Sign-off of the grade's configuration, then the own checks, views, trial and
# view comparison on the grade's database. Release 1.2's views must exist for
# the comparison, and its final database for the frozen footprint.
GRADE_SPEF   = build/signoff/garwolin_vdi_125/parasitics
GRADE_CHAINS = $(GRADE_OUT)/scan/chains.tsv
GRADE_VIEWS  = $(GRADE_OUT)/views

signoff-grade: grade-eco
	$(MAKE) --no-print-directory signoff-grade-checks

signoff-grade-checks:
	status=0; \
	$(MAKE) --no-print-directory signoff-grade-own || status=1; \
	$(MAKE) --no-print-directory signoff-grade-compare || status=1; \
	exit $$status

signoff-grade-own:
	status=0; \
	mkdir -p build/verdicts; \
	signoff run signoff/garwolin_vdi_125.toml -j 7 --record 2>&1 | tee build/verdicts/garwolin_vdi_125.log; \
	tail -n 1 build/verdicts/garwolin_vdi_125.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory own-checks-grade || status=1; \
	$(MAKE) --no-print-directory views-grade || status=1; \
	$(MAKE) --no-print-directory integration-grade || status=1; \
	$(MAKE) --no-print-directory grade-bench-periods || status=1; \
	exit $$status

signoff-grade-compare:
	status=0; \
	$(MAKE) --no-print-directory compare-views-grade || status=1; \
	$(MAKE) --no-print-directory grade-path-groups || status=1; \
	python3 eco/result_count/worst_paths.py build/signoff/garwolin_vdi_eco1 build/signoff/garwolin_vdi_125 \
	  | tee $(GRADE_OUT)/worst_paths.md || status=1; \
	openroad -python -exit grade125/cells_by_kind.py -- $(RESULT_COUNT_ODB) >$(GRADE_OUT)/cells_release_1_2.txt || status=1; \
	openroad -python -exit grade125/cells_by_kind.py -- $(GRADE_ODB) >$(GRADE_OUT)/cells_grade.txt || status=1; \
	exit $$status

# Path groups of release 1.2's and the grade's databases against the grade's
# constraints, each on its own sign-off extraction.
GRADE_GROUPS = $(GRADE_OUT)/path_groups
grade-path-groups:
	mkdir -p $(GRADE_GROUPS)
	status=0; \
	for run in garwolin_vdi_eco1 garwolin_vdi_125; do \
	  for corner in slow fast; do \
	    spef=$$(ls build/signoff/$$run/parasitics/$${corner}_*.spef); \
	    PG_ODB=build/signoff/$$run/layout/final.odb PG_SDC=$(GRADE_SDC)/func.sdc PG_CORNER=$$corner PG_SPEF=$$spef \
	      PG_OUT=$(GRADE_GROUPS)/$${run}_$$corner.tsv timeout 1800 $(OPENROAD) grade125/path_groups.tcl \
	      >$(GRADE_GROUPS)/$${run}_$$corner.log 2>&1 || status=1; \
	    column -t -s "$$(printf '\t')" $(GRADE_GROUPS)/$${run}_$$corner.tsv || status=1; \
	  done; \
	done; \
	exit $$status

# The locked bench's test=result_count cannot run at exactly 8.0 ns (see the
# README). It runs at 7.98 and 8.02 ns on the grade's RTL, and must reject a
# counter that a write does not clear.
grade-bench-periods:
	status=0; \
	grade125/bench_periods.sh $(GRADE_OUT)/bench_periods || status=1; \
	if grade125/bench_periods.sh $(GRADE_OUT)/bench_periods_damaged tests/cases/result_count_no_clear.patch; then \
	  echo "BENCH PERIODS FAIL: the RTL whose counter a write does not clear passed"; status=1; fi; \
	exit $$status

own-checks-grade:
	status=0; \
	VDI_RESULTS=$(GRADE_ECO) OWN_CHECKS_OUT=$(GRADE_OUT)/checks/own CLOCKS_OUT=$(GRADE_OUT)/checks/clocks \
	  CLOCK_SDC_DIR=$(GRADE_SDC) checks/run_own_checks.sh || status=1; \
	SCAN_SHIFT_OUT=$(GRADE_OUT)/scan/shift checks/scan_shift/run.sh $(GRADE_ODB) || status=1; \
	openroad -python -exit checks/scan_shift/coverage.py -- $(GRADE_ODB) \
	  $(GRADE_OUT)/scan/shift/traced_chains.tsv --reference $(GRADE_CHAINS) || status=1; \
	checks/reset_xprop/run.sh $(GRADE_ECO)/6_final.v $(GRADE_OUT)/checks/reset_xprop_final || status=1; \
	XPROP_DESIGN_JSON=$(GRADE_DESIGN)/design.json XPROP_SELFTEST_OUT=$(GRADE_OUT)/checks/reset_xprop_selftest \
	  XPROP_DAMAGE_PATCH=tests/cases/reset_xprop_no_reset_result_count.patch checks/reset_xprop/selftest.sh || status=1; \
	openroad -python -exit checks/floorplan_check.py -- $(GRADE_ODB) --config grade125/config.mk || status=1; \
	exit $$status

views-grade:
	VIEWS_OUT=$(GRADE_VIEWS) VIEWS_SIGNOFF_SPEF=$(GRADE_SPEF) VIEWS_SCAN_CHAINS=$(GRADE_CHAINS) \
	  VIEWS_SDC_DIR=$(GRADE_SDC) scripts/handoff/views.sh $(GRADE_ODB)
	VIEWS_OUT=$(GRADE_VIEWS) tests/cases/views_wrong_corner.sh
	VIEWS_OUT=$(GRADE_VIEWS) tests/cases/views_missing_scan_arcs.sh
	VIEWS_OUT=$(GRADE_VIEWS) tests/cases/views_kept_obstructions.sh
	VIEWS_OUT=$(GRADE_VIEWS) tests/cases/views_unmapped_name.sh
	VIEWS_OUT=$(GRADE_VIEWS) tests/cases/views_wide_straps.sh

integration-grade:
	INTEGRATION_PERIOD=8.0 scripts/handoff/integration_trial.sh $(GRADE_VIEWS) $(GRADE_OUT)/integration/trial

# Pins, size, pin order and outline must equal release 1.2's. The lost-arc
# case plants a move of exactly 0.05 ns, so it compares the grade's views with
# a damaged copy of themselves.
compare-views-grade:
	status=0; \
	scripts/handoff/compare_views.sh $(RESULT_COUNT_VIEWS) $(GRADE_VIEWS) $(GRADE_OUT)/compare || status=1; \
	tests/cases/compare_views_moved_pin.sh $(RESULT_COUNT_VIEWS) $(GRADE_VIEWS) $(GRADE_OUT)/compare/cases/moved_pin || status=1; \
	tests/cases/compare_views_lost_arc.sh $(GRADE_VIEWS) $(GRADE_VIEWS) $(GRADE_OUT)/compare/cases/lost_arc || status=1; \
	exit $$status

picture-grade:
	QT_QPA_PLATFORM=offscreen VDI_PICTURE_ODB=$(GRADE_ODB) VDI_PICTURE_PNG=runs/grade125.png \
	  VDI_PICTURE_ROUTED=1 $(OPENROAD) scripts/layout_picture.tcl
