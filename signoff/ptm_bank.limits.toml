# Coney-PTM tag bank, the hardened partition placed eight times.
# Port budgets of the partition follow the project's own budget split and stand in its configuration.
kind = "block"
kit = "asap7"
cells = 42000                   # twice the estimate of 21,000 cells

[limits]
ir_drop_pct = 0.5               # the bank's share of the 2% allowed on each rail

[routing]
top_layer = "M6"                # banks route M1 to M6
top_supply_layer = "M6"         # M7 and above belong to the top

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.5 }   # estimated SRAM power, since the SRAM models are abstract

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.040] # hold, setup (setup includes the PLL's jitter)

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

# Outline at RTL freeze: standard cells and macros at 53% of the core, 146.61 by 121.50 um
[[goal]]
figure = "die_area_um2"
max = 17900
