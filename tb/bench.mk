# ============================================================================
# bench.mk
# Testbench builds and runs, included by the top Makefile
# ============================================================================

BENCH_DIR    ?= build/tb
BENCH_JOBS   ?= 3
BENCH_PERIOD ?= 1.0

# A patched copy of rtl/ and tb/ is built by setting this to its folder,
# ending in a slash
SOURCE_ROOT ?=

BENCH_PACKAGES = $(SOURCE_ROOT)rtl/lnk_pkg.sv $(SOURCE_ROOT)tb/lnk_ref_pkg.sv $(SOURCE_ROOT)tb/lnk_tb_pkg.sv
BENCH_MODULES  = $(addprefix $(SOURCE_ROOT)tb/,lnk_far_end.sv lnk_phy_lane.sv lnk_fabric_agent.sv \
                   lnk_tx_monitor.sv lnk_ring_agent.sv lnk_tb.sv)
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL      = $(filter-out $(SOURCE_ROOT)rtl/lnk_pkg.sv,$(wildcard $(SOURCE_ROOT)rtl/*.sv)) \
                 $(wildcard $(SOURCE_ROOT)rtl/models/*.sv) $(ASAP7_CELLS)
BENCH_SOURCES  = $(BENCH_PACKAGES) $(BENCH_MODULES) $(SOURCE_ROOT)tb/lnk_tb_runs.svh

# One entry a run, its plusargs joined by commas
BENCH_RUNS = +test=workload +test=skew_ppm +test=crc_errors +test=credits \
             +test=core_reset +test=lane_reset +test=ring +test=latency \
             +test=far_restart +test=replays +test=random,+seed=1 +test=random,+seed=2

VERILATOR_BENCH = verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP \
                  --top-module lnk_tb -I$(SOURCE_ROOT)tb -I$(SOURCE_ROOT)rtl

# Builds one variant: $(1) folder, $(2) extra files, $(3) extra flags
define bench_build
	@mkdir -p $(BENCH_DIR)/$(1)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/$(1)/obj -o lnk_tb $(3) \
	  $(BENCH_PACKAGES) $(2) $(BENCH_MODULES) > $(BENCH_DIR)/$(1)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/$(1)/build.log; exit 1)
endef

BENCH_RUN = tb/run_bench.sh

.PHONY: bench bench-build bench-selftest bench-depth

# ============================================================================
# Against the RTL
# ============================================================================

$(BENCH_DIR)/rtl/obj/lnk_tb: $(BENCH_SOURCES) $(BENCH_RTL)
	$(call bench_build,rtl,$(BENCH_RTL),)

bench-build: $(BENCH_DIR)/rtl/obj/lnk_tb

bench: bench-build
	$(BENCH_RUN) $(BENCH_DIR)/rtl/obj/lnk_tb $(BENCH_DIR)/rtl/runs $(BENCH_JOBS) $(BENCH_PERIOD) $(BENCH_RUNS)

# ============================================================================
# Self-test: the bench against its own behavioural model of the port
# ============================================================================

$(BENCH_DIR)/selftest/obj/lnk_tb: $(BENCH_SOURCES) tb/lnk_ref_top.sv
	$(call bench_build,selftest,tb/lnk_ref_top.sv,+define+LNK_DUT=lnk_ref_top)

bench-selftest: $(BENCH_DIR)/selftest/obj/lnk_tb
	$(BENCH_RUN) $(BENCH_DIR)/selftest/obj/lnk_tb $(BENCH_DIR)/selftest/runs $(BENCH_JOBS) $(BENCH_PERIOD) $(BENCH_RUNS)

# ============================================================================
# Elastic buffer depths 12, 16 and 20, each at the skew it tolerates
# ============================================================================

$(BENCH_DIR)/depth12/obj/lnk_tb: $(BENCH_SOURCES) $(BENCH_RTL) tb/lnk_top_depth.sv
	$(call bench_build,depth12,$(BENCH_RTL) tb/lnk_top_depth.sv,+define+LNK_DUT=lnk_top_depth +define+LNK_EB_DEPTH=12)

$(BENCH_DIR)/depth20/obj/lnk_tb: $(BENCH_SOURCES) $(BENCH_RTL) tb/lnk_top_depth.sv
	$(call bench_build,depth20,$(BENCH_RTL) tb/lnk_top_depth.sv,+define+LNK_DUT=lnk_top_depth +define+LNK_EB_DEPTH=20)

$(BENCH_DIR)/depth16/obj/lnk_tb: $(BENCH_SOURCES) $(BENCH_RTL) tb/lnk_top_depth.sv
	$(call bench_build,depth16,$(BENCH_RTL) tb/lnk_top_depth.sv,+define+LNK_DUT=lnk_top_depth +define+LNK_EB_DEPTH=16)

bench-depth: $(BENCH_DIR)/depth12/obj/lnk_tb $(BENCH_DIR)/depth16/obj/lnk_tb $(BENCH_DIR)/depth20/obj/lnk_tb
	$(BENCH_RUN) $(BENCH_DIR)/depth12/obj/lnk_tb $(BENCH_DIR)/depth12/runs $(BENCH_JOBS) $(BENCH_PERIOD) \
	  +test=depth,+skew_ns=4,+seed=3 +test=depth,+skew_ns=4,+seed=4
	$(BENCH_RUN) $(BENCH_DIR)/depth16/obj/lnk_tb $(BENCH_DIR)/depth16/runs $(BENCH_JOBS) $(BENCH_PERIOD) \
	  +test=depth,+skew_ns=8,+seed=3 +test=depth,+skew_ns=8,+seed=4
	$(BENCH_RUN) $(BENCH_DIR)/depth20/obj/lnk_tb $(BENCH_DIR)/depth20/runs $(BENCH_JOBS) $(BENCH_PERIOD) \
	  +test=depth,+skew_ns=12,+seed=3 +test=depth,+skew_ns=12,+seed=4
