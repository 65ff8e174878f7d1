# Lane partition, 1 GHz speed grade: the specification's limits. Port budgets of the partition are the project's own.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the lane estimate of 22,000

[limits]
ir_drop_pct = 1.0              # the lane's share of the 2% static drop limit; the top has the other 1%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_256x32 = 2.5           # 2.0 mW at 800 MHz, scaled to 1 GHz
fakeram7_64x28 = 1.25           # 1.0 mW at 800 MHz, scaled to 1 GHz

# Core clock, functional mode: 1 GHz at SS with OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the 800 MHz grade, kept so that the grades are interchangeable: 75.22 x 111.78 um
[[goal]]
figure = "die_area_um2"
max = 8410.0
