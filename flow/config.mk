# ============================================================================
# config.mk
# OpenROAD flow settings for lnk_top
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = lnk_top
export DESIGN_NICKNAME = lnk_top

export VERILOG_FILES   = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE        = $(PROJECT_DIR)/constraints/lnk_top_func.sdc

# SDC_FILE is unset in the later stages, so the hooks take it by this name
export LNK_FUNC_SDC    = $(PROJECT_DIR)/constraints/lnk_top_func.sdc
export LNK_FLOW_DIR    = $(PROJECT_DIR)/flow

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT gives the flops and clock buffers. SLVT is left to repair on the worst
# paths, which keeps it under a third of the cells.
export ASAP7_USE_VT    = LVT RVT SLVT

export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Flops are neither merged nor recoded, so that the rtl check pairs them with
# the RTL's by name
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(LNK_FLOW_DIR)/keep_registers.tcl
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ============================================================================
# Floorplan
# ============================================================================

# The scan flops are swapped in before the core is sized, so that the scanned
# cells and the macros fill 53% of a 1.3:1 core. A 2 um margin gave a die of
# 29,711 um2 against the 29,700 allowed, so the margin is 1.9 um.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.769
export CORE_MARGIN       = 1.9

export PRE_FLOORPLAN_TCL    = $(LNK_FLOW_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL   = $(LNK_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(LNK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(LNK_FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# Chains are stitched once the pins are placed and the cells have their final
# global positions: stitched before IO placement, the same chains took about
# 60% more wire (48 against 30 mm)
export POST_GLOBAL_PLACE_TCL = $(LNK_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL  = $(LNK_FLOW_DIR)/pins.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ============================================================================
# Clock tree and timing repair
# ============================================================================

export PRE_CTS_TCL            = $(LNK_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Port budgets count from the built tree, so the SDC is read again after
# clock tree synthesis and timing is repaired there instead
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LNK_FLOW_DIR)/post_cts.tcl

# The SDC's 8 ps of hold uncertainty is the clock's own. The further 10 ps
# cover the flow's estimate against extraction: run 10 left its worst hold
# path at +9.4 ps after the tree and sign-off read it at +2.9 ps extracted.
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# Repair fixes slew to 80% of the Liberty limit of 0.32 ns. Run 13 repaired
# with no margin on estimated wires, and its routed, extracted slew then read
# up to 0.350 ns, 9.4% over the limit, on two BUFx10 nets of 84 and 112 loads
# and one scan output buffer.
export SLEW_MARGIN            = 20

# The margin alone does not reach nets of about 100 loads, whose extracted
# slew run 15 read at twice the estimate (net8603, 110 loads, 0.343 ns at the
# fast corner against the limit of 0.32). The resizer bounds the loads per
# net at placement and again at global route (flow/fanout.tcl); 147 nets of
# run 15 had more than 64.
export LNK_MAX_FANOUT         = 64
export PRE_RESIZE_TCL         = $(LNK_FLOW_DIR)/fanout.tcl

# ============================================================================
# Routing and reports
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(LNK_FLOW_DIR)/grt_layers.tcl
export PRE_FINAL_REPORT_TCL  = $(LNK_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(LNK_FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS   = 0
