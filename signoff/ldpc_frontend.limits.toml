kind = "block"
kit = "asap7"
cells = 40000                     # twice the front end's estimate of 20,000

[limits]
ir_drop_pct = 1.0                 # the partition's share of 2.5% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0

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
# 15,602 um2 (152.06 x 102.60 um) gives 56% to the 6,004 um2 of cells placed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 15610
