# samaipata-l2p: the specification's limits for the flat level l2p
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                    # ceiling: twice the planned 105,000 cells

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # grid on Metal5, TopMetal1 and TopMetal2

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.692                 # 130 MHz
uncertainty_ns = [0.05, 0.231]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["fill_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["wb_ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["wb_clk_out"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Clocks, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                  # 25 MHz
uncertainty_ns = [0.05, 1.2]

# West: command block
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.8]

# East: read dispatcher
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# East: flash PHY fill, edge-aligned at the pins, captured on the falling edge
[[timing.port]]
name = ["fill_data", "fill_valid"]
modes = ["func"]
input_ns = [-0.6, 0.6]
against = "pin"

# East: flash PHY write-back, within 0.5 ns of wb_clk_out at the pins
[[timing.port]]
name = ["wb_data", "wb_valid"]
modes = ["func"]
output_ns = [0.5, -0.5]
against = "pin"

# Every port: neighbour's driver and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: conflict-free hits, four lookups a cycle
[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min = 4000

# Hit latency: west port register to east port register
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# Outline at RTL freeze: 62% starting utilization, 2:1, long side east to west
# (core 3,439.68 x 1,719.90 um with a 30.24 um margin: die 3,500.16 x 1,780.38 um)
[[goal]]
figure = "die_area_um2"
max = 6231700
