kind = "block"
kit = "asap7"
cells = 46000                     # twice the engine's estimate of 23,000

[limits]
ir_drop_pct = 1.0                 # the partition's share of 2.5% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_64x64 = 0.8

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
# 190.08 x 114.75 um gives 56% to the 3,591 um2 of cells placed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 21820
