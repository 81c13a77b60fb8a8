# ============================================================================
# Makefile
# Flow and check targets for lnk_top
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/lnk_top
NUM_CORES ?= 8

# DFFHQx4 has no scan twin, so plain flops map to DFFHQNx1. The platform sets
# this list itself, so it must be given on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Detailed routing runs alone and takes most of the flow's time, so it gets
# more threads. Both counts are fixed, since results repeat only at a fixed
# thread count.
ROUTE_CORES ?= 14

# The router runs to convergence, up to its own limit of 64 passes
ROUTE_ITERATIONS ?= 64
ECO_ROUTE_ITERATIONS ?= 64

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(abspath $(WORK)) \
              DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_VARIANT ?= base
ORFS         = $(ORFS_BASE) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ORFS_VARIANT)

RESULTS ?= $(WORK)/results/asap7/lnk_top/base
SOURCES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard rtl/*.sv))

FLOORPLAN_HOOKS = flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_HOOKS     = flow/pins.tcl flow/scan_stitch.tcl flow/fanout.tcl
CTS_HOOKS       = flow/pre_cts.tcl flow/macro_clocks.tcl flow/post_cts.tcl flow/scan_stitch.tcl \
                  flow/clock_leaves.tcl
GRT_HOOKS       = flow/grt_layers.tcl flow/fanout.tcl
ECO_HOOKS       = flow/eco.tcl flow/eco_swaps.tcl flow/eco_route_held.py scripts/wire_compare.py \
                  scripts/corner_marker_geometry.py
FINAL_HOOKS     = flow/final_rc.tcl flow/final_report.tcl flow/macro_hold.tcl

.PHONY: FORCE all synth floorplan global-place place cts grt route final gds views views-build power-sources signoff signoff-steps ci-flow ci clean-flow

all: gds

-include tb/bench.mk
-include model/model.mk
-include scripts/checks.mk

# ============================================================================
# Flow stages
# ============================================================================

# Each stage keeps its database under $(RESULTS), and a change to a stage's
# scripts restarts the flow from that stage. A stage depends on a checksum
# file of its inputs, which is rewritten only when their content changes, so
# a new date alone (a fresh checkout, a branch switch) redoes nothing.
STAMPS = $(WORK)/stamps

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

INPUTS_synth     = $(SOURCES) constraints/lnk_top_func.sdc flow/config.mk flow/keep_registers.tcl
INPUTS_floorplan = $(FLOORPLAN_HOOKS)
INPUTS_place     = $(PLACE_HOOKS)
INPUTS_cts       = $(CTS_HOOKS) constraints/lnk_top_func.sdc
INPUTS_grt       = $(GRT_HOOKS)
INPUTS_eco       = $(ECO_HOOKS)
INPUTS_final     = $(FINAL_HOOKS)

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# The detailed route is kept apart, so that a change of the ECO script
# restarts from the routed database
$(RESULTS)/5_2_route_drt.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_BASE) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_drt.odb $(STAMPS)/eco.sum
	$(ORFS_BASE) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

clean-flow:
	rm -rf $(WORK) build/eco1

# ============================================================================
# Hand-off views
# ============================================================================

# Every view comes from the routed database, which each session reads and
# none writes. A timing session loads one corner, because with both corners
# loaded the fast Liberty view took the slow clock-to-output.
VIEWS      ?= $(WORK)/views
VIEW_RUN    = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl VIEWS_DIR=$(abspath $(VIEWS))

views: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-build

# The views of a routed database that already exists, with no rebuild
views-build:
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/lnk_top.gds
	$(VIEW_RUN) VIEW=lef RUN_LOG_NAME_STEM=views_lef
	$(VIEW_RUN) VIEW=netlist RUN_LOG_NAME_STEM=views_netlist
	$(VIEW_RUN) VIEW=spef RUN_LOG_NAME_STEM=views_spef
	$(VIEW_RUN) VIEW=timing VIEW_MODE=func CORNERS=slow RUN_LOG_NAME_STEM=views_func_slow
	$(VIEW_RUN) VIEW=timing VIEW_MODE=shift CORNERS=slow RUN_LOG_NAME_STEM=views_shift_slow
	$(VIEW_RUN) VIEW=timing VIEW_MODE=func CORNERS=fast RUN_LOG_NAME_STEM=views_func_fast
	$(VIEW_RUN) VIEW=timing VIEW_MODE=shift CORNERS=fast RUN_LOG_NAME_STEM=views_shift_fast
	$(VIEW_RUN) VIEW=liberty CORNERS=slow RUN_LOG_NAME_STEM=views_lib_slow
	$(VIEW_RUN) VIEW=liberty CORNERS=fast RUN_LOG_NAME_STEM=views_lib_fast
	@ls -l $(VIEWS)

.PHONY: check-views check-views-fault

# Each view is read back in a session of its own, without the project's SDC
# or the sign-off scripts. OpenROAD reads the LEF, the Liberty and the
# netlist with supply pins, and OpenSTA times the netlist with each SPEF and
# SDC. Any error, warning or unannotated net fails.
VIEW_CHECKS = layout netlist_pg func_slow func_fast shift_slow shift_fast
VIEW_LOGS   = $(VIEWS)/readback

check-views:
	@mkdir -p $(VIEW_LOGS); failed=0; \
	for check in $(VIEW_CHECKS); do \
	  tool=sta; case $$check in layout|netlist_pg) tool=openroad;; esac; \
	  env VIEWS_DIR=$(VIEWS) VIEW_CHECK=$$check FLOW_HOME=$(FLOW_HOME) \
	    $$tool -no_splash -exit scripts/views_readback.tcl > $(VIEW_LOGS)/$$check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -Eq '^(Error|Warning|\[ERROR|\[WARNING)' $(VIEW_LOGS)/$$check.log; then \
	    failed=$$((failed + 1)); echo "FAIL  $$check, exit status $$status"; \
	    grep -E '^(Error|Warning|\[ERROR|\[WARNING|FAIL)' $(VIEW_LOGS)/$$check.log | head -5; \
	  else \
	    grep '^PASS' $(VIEW_LOGS)/$$check.log; \
	  fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# A copy of the views whose SPEF lacks one net, which the read-back must fail,
# and the shift read-back's clock gate copy against the kit's own file
check-views-fault:
	env FLOW_HOME=$(FLOW_HOME) tests/cases/views_spef_missing_net.sh $(VIEWS)
	env FLOW_HOME=$(FLOW_HOME) tests/cases/icg_scan_enable_held.sh $(WORK)/cases/icg_scan_enable_held

# ============================================================================
# Supply feed points
# ============================================================================

# The bump array's feed points on the M9 straps, for sign-off's drop analysis.
# The output is committed, and is rebuilt only when the grid changes.
power-sources: $(RESULTS)/2_floorplan.odb
	env ODB_FILE=$(RESULTS)/2_floorplan.odb OUTPUT_FILE=signoff/lnk_top.power.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Rebuilds the block from synthesis and ECO 1 on its routed database, then
# runs sign-off and the project's own checks on both levels. Every step runs
# even after a failure, and so does every own check (make -k): in the release
# run, a miss of check-clocks stopped the checks before check-gray and
# check-phy-rx.
REPORTS = $(WORK)/reports/asap7/lnk_top/base

# Sign-off runs alone once the flow has ended, so it gets the router's count
SIGNOFF_CORES ?= $(ROUTE_CORES)

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory signoff-steps

# The same steps on the build as it stands, which redo only the stages whose
# inputs changed
signoff-steps:
	@failed=0; \
	for step in "$(MAKE) --no-print-directory gds" \
	            "$(MAKE) --no-print-directory views" \
	            "$(MAKE) --no-print-directory check-views" \
	            "$(SIGNOFF) -j $(SIGNOFF_CORES) --record" \
	            "env ODB_FILE=$(RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk REQUIRE_CHAINS=1 openroad -exit -no_splash scripts/check_floorplan.tcl" \
	            "python3 scripts/scan_shift_sim.py --odb $(RESULTS)/6_final.odb --chains $(REPORTS)/scan_chains.rpt" \
	            "$(MAKE) --no-print-directory -k checks CHECK_VT_ODB=$(RESULTS)/6_final.odb" \
	            "$(MAKE) --no-print-directory eco1-signoff-steps"; do \
	  echo "=== $$step"; \
	  if $$step; then echo "=== PASS"; else failed=$$((failed + 1)); echo "=== FAIL"; fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF         = signoff run signoff/lnk_top.toml
CHECK_FLOORPLAN = env ODB_FILE=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=flow/config.mk REQUIRE_CHAINS=1 \
                  openroad -exit -no_splash scripts/check_floorplan.tcl

ci-flow: global-place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOORPLAN)

# The RTL checks (lock, design, bench, coverage, mutants) need no layout, so
# they run beside the flow, on 6 threads next to its 8, in a folder of their
# own. Every step runs even after a failure, and the last line counts them.
CI_DIR   = build/ci
CI_RTL   = $(SIGNOFF) -j 6 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff
CI_ECO1  = $(ECO1_SIGNOFF) -j 6 --only lock,design,bench --out $(CI_DIR)/signoff_eco1

ci:
	@mkdir -p $(CI_DIR); \
	($(CI_RTL) > $(CI_DIR)/rtl.log 2>&1; status=$$?; \
	 $(MAKE) --no-print-directory eco1-synth > $(CI_DIR)/eco1.log 2>&1 && \
	 $(CI_ECO1) >> $(CI_DIR)/eco1.log 2>&1 && exit $$status; exit 1) & rtl=$$!; \
	passed=0; failed=0; \
	for step in "$(MAKE) --no-print-directory global-place" \
	            "$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb" \
	            "$(CHECK_FLOORPLAN)" \
	            "env FLOW_HOME=$(FLOW_HOME) tests/cases/icg_scan_enable_held.sh $(CI_DIR)/icg_scan_enable_held"; do \
	  echo "=== $$step"; \
	  if $$step; then passed=$$((passed + 1)); echo "=== PASS"; \
	  else failed=$$((failed + 1)); echo "=== FAIL"; fi; \
	done; \
	echo "=== $(CI_RTL), then $(CI_ECO1)"; \
	if wait $$rtl; then status=PASS; passed=$$((passed + 1)); else status=FAIL; failed=$$((failed + 1)); fi; \
	cat $(CI_DIR)/rtl.log; \
	tail -40 $(CI_DIR)/eco1.log; \
	echo "=== $$status"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# ECO 1
# ============================================================================

# Included last, since its rules use the stage stamps and results above
include eco/eco1/eco1.mk
