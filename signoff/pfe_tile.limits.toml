# Elvan-PFE tile (pfe_tile): the specification's limits for one hardened tile.
# Port budgets of the tile are the top's partition budgets and stay in the tile's own configuration.
kind = "block"
kit = "asap7"
cells = 76000                      # twice the 38,000-cell estimate of one tile (ceiling; synthesis may hold 1.5 times this)

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop per rail; the top has the other 2%

[routing]
top_layer = "M6"                   # tile routes M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]    # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: the scan-swapped cell area (7,907.0 um2) at the starting
# utilization of 64%, snapped to rows and sites: 136.134 x 90.990 um, die = core.
[[goal]]
figure = "die_area_um2"
max = 12390.0
