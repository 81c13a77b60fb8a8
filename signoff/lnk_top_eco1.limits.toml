# Kamchatka-LNK ECO 1 sign-off limits: the block's own, from the specification

kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                       # static drop on each rail

[routing]
top_layer = "M7"                      # signal layers M1 to M7

[power]
macro_mw.fakeram_256x128 = 6.0        # estimated load of each replay buffer macro
macro_mw.fakeregfile_64x64 = 3.0      # estimated load of each data buffer macro

[timing]
max_delay_ns = 1.0                    # longest bound on any crossing; the Gray pointer buses are held to 0.7 in the SDC

# Clocks, functional mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9997                    # 1.0 GHz + 300 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift mode

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode

[[timing.port]]
name = "phy_rx_*"                     # against each lane's own rx_clk
modes = ["func"]
input_ns = [0.04, 0.4]

[[timing.port]]
name = "phy_tx_*"                     # on core_clk
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"                    # ring_in_ready is an output
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"                   # ring_out_ready is an input
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port, and drivers and loads of all ports

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Goals

[[goal]]
figure = "bench_halfflit_rate_permille"   # payload half-flits per 1,000 core cycles, lesser direction, workload run
min = 930

[[goal]]
figure = "die_area_um2"                   # outline at RTL freeze: 53% starting utilization of the scan-inserted netlist
max = 29700                               # (9,145 um2 cells + 1,100 um2 scan flop swap + 4,682 um2 macros) / 0.53, 1.3:1, 2 um margin: about 29,620 um2
