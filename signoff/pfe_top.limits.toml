# Elvan-PFE top (pfe_top): the specification's limits for the top level, which holds
# the eight hardened tiles, the bead and force stores and the node's ports.
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own 25,000-cell estimate (tiles not counted)

[timing]
max_delay_ns = 0.7407              # longest bound on a crossing between clk and cfg_clk or on an asynchronous input

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; each tile has the other 1%

[routing]
top_layer = "M7"                   # top routes M1 to M7
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0      # force store macro, estimate
macro_mw.fakeram_256x128 = 6.0     # bead store macro, estimate

# Clocks. The first entry that matches binds, so each carries its mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]    # hold, setup

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz, every clock
uncertainty_ns = [0.008, 0.025]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["nl_*"]                    # credit links to the neighbor routers across the die
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ie_*"]                    # valid/ready port to the adjacent integration engine
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["cfg_*"]                   # request/acknowledge register port, on cfg_clk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]                  # scan ports, in every mode: a fifth of their clock's period
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]                       # functional ports while scan shifts, against the 100 MHz test clock
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                       # every port, clocks and resets too
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_pairs_per_cycle"   # FIGURE pairs_per_cycle, printed by the bench's workload run
min = 15.0                         # of the peak 16 pair forces per cycle (two force pipelines in each of eight tiles)

# Outline at RTL freeze: tiles, SRAMs and the top's scan-swapped cells (120,678 um2) at
# the starting utilization of 62%: core 594.756 x 327.240 um, die 596.916 x 329.400 um.
[[goal]]
figure = "die_area_um2"
max = 196630.0
