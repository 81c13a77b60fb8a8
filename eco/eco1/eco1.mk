# ============================================================================
# eco1.mk
# ECO 1 on release 1.1's routed database
# ============================================================================

ECO1_DIR      = build/eco1
ECO1_SOURCE   = $(ECO1_DIR)/src
ECO1_SYNTH    = $(ECO1_DIR)/synth
ECO1_NETLIST  = $(ECO1_SYNTH)/results/asap7/lnk_top/base/1_2_yosys.v
ECO1_PATCHED  = $(WORK)/results/asap7/lnk_top/eco1/1_2_patched.v
ECO1_RESULTS  = $(WORK)/results/asap7/lnk_top/eco1
ECO1_REPORTS  = $(WORK)/reports/asap7/lnk_top/eco1
ECO1_LOGS     = $(WORK)/logs/asap7/lnk_top/eco1
ECO1_PATCHES  = eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_ORFS     = $(ORFS) FLOW_VARIANT=eco1
ECO1_SIGNOFF  = signoff run signoff/lnk_top_eco1.toml

.PHONY: eco1-source eco1-bench eco1-bench-depth eco1-synth eco1-netlist eco1 eco1-gds eco1-frozen eco1-frozen-check eco1-views eco1-check-views eco1-signoff-steps

# ============================================================================
# Patched sources
# ============================================================================

# The frozen rtl/ and tb/ stay as they are, and the patch applies to a copy
INPUTS_eco1_source = $(wildcard rtl/*.sv rtl/models/*.sv tb/*) $(ECO1_PATCHES)

$(ECO1_SOURCE)/applied: $(STAMPS)/eco1_source.sum
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/eco1/rtl.patch
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/eco1/tb.patch
	touch $@

eco1-source: $(ECO1_SOURCE)/applied

# The bench on the patched RTL, its 12 entries and each release 1.2 scenario
# alone. The ring node held from power-up runs from five power-up states of
# Verilator's random reset.
ECO1_SCENARIOS = +test=eco_core_reset +test=eco_ring_reset +test=eco_both_resets +test=eco_write_in_transfer \
                 +test=eco_long_core_reset +test=eco_core_in_ring_reset +test=eco_core_reset_handshake \
                 +test=eco_ring_reset_handshake +test=eco_write_race +test=eco_e1 +test=eco_ring_flow \
                 +test=eco_ring_far_restart +test=eco_lane_slip \
                 +test=eco_ring_clock_stopped,+verilator+rand+reset+2,+verilator+seed+1 \
                 +test=eco_ring_clock_stopped,+verilator+rand+reset+2,+verilator+seed+2 \
                 +test=eco_ring_clock_stopped,+verilator+rand+reset+2,+verilator+seed+6 \
                 +test=eco_ring_clock_stopped,+verilator+rand+reset+2,+verilator+seed+9 \
                 +test=eco_ring_clock_stopped,+verilator+rand+reset+2,+verilator+seed+10

eco1-bench: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory bench SOURCE_ROOT=$(ECO1_SOURCE)/ BENCH_DIR=build/tb_eco1 \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO1_SCENARIOS)"

# The lane slip at EB_DEPTH 20, with the skew that depth tolerates
eco1-bench-depth: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory build/tb_eco1/depth20/obj/lnk_tb SOURCE_ROOT=$(ECO1_SOURCE)/ BENCH_DIR=build/tb_eco1
	$(BENCH_RUN) build/tb_eco1/depth20/obj/lnk_tb build/tb_eco1/depth20/runs $(BENCH_JOBS) $(BENCH_PERIOD) \
	  +test=eco_lane_slip,+skew_ns=11.9

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The block's own synthesis settings, with the patched sources. A bench
# change alone leaves the netlist, and so the ECO's layout, as it is.
INPUTS_eco1_synth = $(wildcard rtl/*.sv rtl/models/*.sv) eco/eco1/rtl.patch \
                    constraints/lnk_top_func.sdc flow/config.mk flow/keep_registers.tcl

$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sum | $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO1_SYNTH)) DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(wildcard $(ECO1_SOURCE)/rtl/*.sv))" clean_synth synth

eco1-synth: $(ECO1_NETLIST)

# ============================================================================
# ECO on the routed database
# ============================================================================

INPUTS_eco1 = flow/eco_cones.py flow/eco1_apply.tcl flow/eco_route_held.py scripts/wire_compare.py \
              scripts/corner_marker_geometry.py

# Cones of the changed registers, from the two netlists
$(ECO1_RESULTS)/5_eco1_patch.json: $(RESULTS)/6_final.odb $(ECO1_NETLIST) $(STAMPS)/eco1.sum
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	python3 flow/eco_cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO1_NETLIST) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --output $@ > $(ECO1_REPORTS)/eco1_cones.rpt 2>&1; \
	  status=$$?; cat $(ECO1_REPORTS)/eco1_cones.rpt; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# The same cones copied into release 1.1's synthesized netlist, with the same
# sweep: the netlist that the ECO means to build, which sign-off's equivalence
# check compares with the ECO's layout. The script fails unless that netlist
# simulates equal to the patched synthesis at every register input and
# output port.
INPUTS_eco1_netlist = flow/eco_netlist.py flow/eco_cones.py

$(ECO1_PATCHED): $(ECO1_RESULTS)/5_eco1_patch.json $(STAMPS)/eco1_netlist.sum
	python3 flow/eco_netlist.py --old $(RESULTS)/1_2_yosys.v --new $(ECO1_NETLIST) --patch $< \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --output $@ > $(ECO1_REPORTS)/eco1_netlist.rpt 2>&1; \
	  status=$$?; cat $(ECO1_REPORTS)/eco1_netlist.rpt; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

eco1-netlist: $(ECO1_PATCHED)

# The cones copied in, placed, clocked, stitched and repaired
$(ECO1_RESULTS)/5_eco1_placed.odb: $(ECO1_RESULTS)/5_eco1_patch.json
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco1_base.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_apply.tcl RUN_LOG_NAME_STEM=5_5_eco1_apply \
	  ECO_PATCH=$(abspath $<) ECO_HOLD_MARGIN=10 \
	  ECO_BASE_CHAINS=$(abspath $(REPORTS))/scan_chains.rpt \
	  ECO_CHAIN_REPORT=$(abspath $(ECO1_REPORTS))/scan_chains.rpt \
	  ECO_TOUCHED=$(abspath $(ECO1_RESULTS))/5_eco1_touched.txt \
	  ECO_REMOVED=$(abspath $(ECO1_RESULTS))/5_eco1_removed.txt \
	  ECO_REMOVED_NETS=$(abspath $(ECO1_RESULTS))/5_eco1_removed_nets.txt

# Only the touched nets are routed, with every other net held
$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/5_eco1_placed.odb
	env ECO_HELD_INPUT=$(abspath $<) ECO_HELD_OUTPUT=$(abspath $@) \
	  ECO_HELD_NETS=$(abspath $(ECO1_RESULTS))/5_eco1_touched.txt ECO_HELD_THREADS=$(ROUTE_CORES) \
	  ECO_HELD_WORK=$(abspath $(ECO1_RESULTS))/eco_held \
	  ECO_HELD_END_ITERATION=$(ECO_ROUTE_ITERATIONS) ECO_HELD_RELEASE=1 ECO_HELD_BASE=$(abspath $(RESULTS))/6_final.odb \
	  openroad -python -exit -no_splash -threads $(ROUTE_CORES) flow/eco_route_held.py \
	  > $(ECO1_LOGS)/5_6_eco1_route.log 2>&1 || (tail -40 $(ECO1_LOGS)/5_6_eco1_route.log; exit 1)
	grep -E "FLW|DRT-0199|DRT-0198" $(ECO1_LOGS)/5_6_eco1_route.log
	cp $(ECO1_RESULTS)/5_eco1_base.sdc $(ECO1_RESULTS)/5_route.sdc

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) do-finish

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds

eco1: $(ECO1_RESULTS)/6_final.odb
eco1-gds: $(ECO1_RESULTS)/6_final.gds $(ECO1_PATCHED)

# The frozen table names the cells that the run removed. It is committed, and
# sign-off compares a rebuilt one with it.
ECO1_FROZEN = python3 eco/eco1/frozen_toml.py --patch $(ECO1_RESULTS)/5_eco1_patch.json \
                --removed $(ECO1_RESULTS)/5_eco1_removed.txt

eco1-frozen: $(ECO1_RESULTS)/5_eco1_placed.odb
	$(ECO1_FROZEN) --output signoff/lnk_top_eco1.frozen.toml

eco1-frozen-check: $(ECO1_RESULTS)/5_eco1_placed.odb
	$(ECO1_FROZEN) --output $(ECO1_RESULTS)/lnk_top_eco1.frozen.toml
	diff signoff/lnk_top_eco1.frozen.toml $(ECO1_RESULTS)/lnk_top_eco1.frozen.toml

# ============================================================================
# Views, sign-off and own checks
# ============================================================================

eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-build RESULTS=$(ECO1_RESULTS) VIEWS=$(WORK)/views_eco1 ORFS_VARIANT=eco1

eco1-check-views:
	$(MAKE) --no-print-directory check-views VIEWS=$(WORK)/views_eco1

ECO1_CHECKS = SOURCE_ROOT=$(ECO1_SOURCE)/ CHECK_DIR=build/checks_eco1 CHECK_RESULTS=$(ECO1_RESULTS) \
              CHECK_NETLIST=$(ECO1_NETLIST) CHECK_VT_ODB=$(ECO1_RESULTS)/6_final.odb CHECK_LEVEL=lnk_top_eco1

eco1-signoff-steps:
	@failed=0; \
	for step in "$(MAKE) --no-print-directory eco1-bench" \
	            "$(MAKE) --no-print-directory eco1-bench-depth" \
	            "$(MAKE) --no-print-directory eco1-gds" \
	            "$(MAKE) --no-print-directory eco1-frozen-check" \
	            "$(MAKE) --no-print-directory eco1-views" \
	            "$(MAKE) --no-print-directory eco1-check-views" \
	            "openroad -python -exit -no_splash scripts/wire_compare.py $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.odb --allowed $(ECO1_RESULTS)/eco_held/touched.txt --removed $(ECO1_RESULTS)/5_eco1_removed_nets.txt" \
	            "$(ECO1_SIGNOFF) -j $(SIGNOFF_CORES) --record" \
	            "env ODB_FILE=$(ECO1_RESULTS)/6_final.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb FLOW_CONFIG=flow/config.mk REQUIRE_CHAINS=1 openroad -exit -no_splash scripts/check_floorplan.tcl" \
	            "python3 scripts/scan_shift_sim.py --odb $(ECO1_RESULTS)/6_final.odb --chains $(ECO1_REPORTS)/scan_chains.rpt --work build/scan_eco1/sim" \
	            "$(MAKE) --no-print-directory -k checks $(ECO1_CHECKS)"; do \
	  echo "=== $$step"; \
	  if $$step; then echo "=== PASS"; else failed=$$((failed + 1)); echo "=== FAIL"; fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
