# ============================================================================
# checks.mk
# Own checks beside sign-off, included by the top Makefile
# ============================================================================

CHECK_DIR     ?= build/checks
CHECK_JOBS    ?= 3
CHECK_RESULTS ?= build/lnk_top/results/asap7/lnk_top/base

CHECK_NETLIST  ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_VT_ODB   ?= $(CHECK_RESULTS)/3_place.odb
CHECK_CTS_ODB  ?= $(CHECK_RESULTS)/4_cts.odb
CHECK_SDC      ?= constraints/lnk_top_func.sdc

# The routed database with the parasitics that sign-off extracted from it,
# else the clock tree database with estimated parasitics
CHECK_FINAL    = $(wildcard $(CHECK_RESULTS)/6_final.odb)
CHECK_ODB      ?= $(if $(CHECK_FINAL),$(CHECK_FINAL),$(CHECK_CTS_ODB))
CHECK_LEVEL    ?= lnk_top
CHECK_SPEF_DIR ?= $(if $(CHECK_FINAL),build/signoff/$(CHECK_LEVEL)/parasitics)
CHECK_CORNERS  ?= slow fast

RX_LATENCY_LIMIT    ?= 8
TX_LATENCY_LIMIT    ?= 10
SLVT_LIMIT_PCT      ?= 32
INSERTION_LIMIT_PS  ?= 350
SKEW_LIMIT_PS       ?= 80
GRAY_DELAY_LIMIT_PS ?= 700
GRAY_SKEW_LIMIT_PS  ?= 120

LATENCY_PROBE = tests/latency/lnk_latency_probe.sv
LATENCY_BENCH = $(CHECK_DIR)/latency/obj/lnk_tb
LATENCY_RUNS  = +test=latency,+seed=1 +test=latency,+seed=2 +test=latency,+seed=3

OPENROAD_CHECK = openroad -exit -no_splash -threads $(CHECK_JOBS)

.PHONY: checks check-four-state check-latency check-vt check-clocks check-gray check-phy-rx check-faults

checks: check-four-state check-latency check-vt check-clocks check-gray check-phy-rx

# ============================================================================
# Simulation
# ============================================================================

check-four-state:
	env FOUR_STATE_SOURCE=$(SOURCE_ROOT) FOUR_STATE_WORK=$(CHECK_DIR)/four_state FOUR_STATE_NETLIST=$(CHECK_NETLIST) \
	  scripts/four_state_sim.sh

# The bench with a probe bound into it, which reads the lane pops
$(LATENCY_BENCH): $(BENCH_SOURCES) $(BENCH_RTL) $(LATENCY_PROBE)
	@mkdir -p $(CHECK_DIR)/latency
	$(VERILATOR_BENCH) --Mdir $(CHECK_DIR)/latency/obj -o lnk_tb \
	  $(BENCH_PACKAGES) $(BENCH_RTL) $(BENCH_MODULES) $(LATENCY_PROBE) > $(CHECK_DIR)/latency/build.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/latency/build.log; exit 1)

check-latency: $(LATENCY_BENCH)
	scripts/latency_check.sh --bench $(LATENCY_BENCH) --rx-limit $(RX_LATENCY_LIMIT) \
	  --tx-limit $(TX_LATENCY_LIMIT) $(LATENCY_RUNS)

# ============================================================================
# Layout
# ============================================================================

check-vt:
	env ODB_FILE=$(CHECK_VT_ODB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD_CHECK) scripts/vt_mix.tcl

CLOCK_REPORT = env ODB_FILE=$(CHECK_ODB) SDC_FILE=$(CHECK_SDC) SPEF_DIR=$(CHECK_SPEF_DIR) \
               $(OPENROAD_CHECK) scripts/clock_report.tcl
GRAY_REPORT  = env ODB_FILE=$(CHECK_ODB) SDC_FILE=$(CHECK_SDC) SPEF_DIR=$(CHECK_SPEF_DIR) \
               $(OPENROAD_CHECK) scripts/gray_bus_report.tcl

check-clocks:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  env CORNER=$$corner INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	    $(CLOCK_REPORT) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

PHY_RX_CHECK = env ODB_FILE=$(CHECK_ODB) SDC_FILE=$(CHECK_SDC) SPEF_DIR=$(CHECK_SPEF_DIR) \
               $(OPENROAD_CHECK) scripts/phy_rx_pin_check.tcl

check-phy-rx:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  env CORNER=$$corner $(PHY_RX_CHECK) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# One table for each corner, joined into the delivered report
check-gray:
	@mkdir -p $(CHECK_DIR); failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  env CORNER=$$corner DELAY_LIMIT_PS=$(GRAY_DELAY_LIMIT_PS) SKEW_LIMIT_PS=$(GRAY_SKEW_LIMIT_PS) \
	    REPORT_FILE=$(CHECK_DIR)/gray_bus_$$corner.rpt $(GRAY_REPORT) || failed=$$((failed + 1)); \
	done; \
	cat $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/gray_bus_$(corner).rpt) > $(CHECK_DIR)/gray_bus.rpt; \
	echo "report in $(CHECK_DIR)/gray_bus.rpt"; \
	test $$failed -eq 0

# ============================================================================
# Bad inputs
# ============================================================================

# Each case must fail its check with the line given
FAULT_DIR = $(CHECK_DIR)/faults
COMMA    := ,

define expect_failure
	@mkdir -p $(FAULT_DIR)
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the check passed"; exit 1; \
	elif ! grep -q '$(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "FAIL  $(1): the check failed without '$(3)'"; tail -5 $(FAULT_DIR)/$(1).log; exit 1; \
	else \
	  echo "PASS  $(1): the check failed as expected"; grep '$(3)' $(FAULT_DIR)/$(1).log | head -3; \
	fi
endef

check-faults: $(LATENCY_BENCH)
	tests/cases/four_state_no_ring_reset.sh $(CHECK_NETLIST)
	$(call expect_failure,latency_low_limit,\
	  env LATENCY_WORK=$(FAULT_DIR)/latency scripts/latency_check.sh --bench $(LATENCY_BENCH) --rx-limit 6 \
	  +test=latency$(COMMA)+seed=1,^FAIL  receive latency)
	$(call expect_failure,vt_low_limit,\
	  env ODB_FILE=$(CHECK_VT_ODB) SLVT_LIMIT_PCT=5 $(OPENROAD_CHECK) scripts/vt_mix.tcl,^FAIL  SLVT share)
	$(call expect_failure,clock_low_insertion,\
	  env CORNER=fast INSERTION_LIMIT_PS=100 SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(CLOCK_REPORT),MISS)
	$(call expect_failure,phy_rx_early_data,\
	  env CORNER=fast PHY_RX_MIN_PS=-300 $(PHY_RX_CHECK),^FAIL  PHY receive)
	$(call expect_failure,gray_low_skew,\
	  env CORNER=fast DELAY_LIMIT_PS=$(GRAY_DELAY_LIMIT_PS) SKEW_LIMIT_PS=2 \
	  REPORT_FILE=$(FAULT_DIR)/gray_low_skew.rpt $(GRAY_REPORT),MISS)
	tests/cases/wire_compare_changed_net.sh $(CHECK_ODB)
	tests/cases/corner_marker_pair.sh $(CHECK_ODB)
