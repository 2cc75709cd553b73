# Coney-PTM top level: shared head and spine logic, eight ptm_bank partitions and the PLL.
kind = "block"
kit = "asap7"
cells = 32000                   # twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.5               # the top's share of the 2% allowed on each rail, core and PLL supplies

[routing]
top_layer = "M7"                # the top routes M1 to M7; M8 and M9 carry power

[power]
macro_mw = { ptm_pll = 4.0 }    # the PLL draws 4 mW from its own supply

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176               # 850 MHz from the PLL output
uncertainty_ns = [0.010, 0.040] # hold, setup (setup includes 20 ps of period jitter)

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz through the PLL bypass
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 20.0                # 50 MHz PLL reference
uncertainty_ns = [0.010, 0.040]

# Every port, in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Mesh links
[[timing.port]]
name = ["in0_*", "in1_*", "eg_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Result lanes, whose data arrays sit farther away
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Throughput, latency and retire walk, from the top bench's FIGURE lines
[[goal]]
figure = "bench_ingress_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_bank_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ingress_to_lane_cycles"
max = 11

[[goal]]
figure = "bench_retire_walk_cycles"
max = 2200

# Outline at RTL freeze: two bank columns, a 12 um spine, four bank rows with 12 um channels,
# the head strip with the PLL and its keep-out, and the south strip, 305.26 by 582.12 um
[[goal]]
figure = "die_area_um2"
max = 178500
