# pfe_tile after a metal-only ECO on its released database (make metal-eco-tile)
include = "signoff/pfe_tile.limits.toml"
design = "$eco/design.json"

[vars]
# the change and the stage's folder; the patched sources and their design description
# are under it, and base/final.def is the released tile's final DEF
change = "qualification_tile_duplicate_flush"
eco = "build/eco/$change"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

# The tile's bench is the top's, which holds the top's SRAMs: their models, with writes
# that replace the word (the kit's ORs them)
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_tile.shift.sdc"]

# Partition budgets, as for the released tile
[[timing.port]]
name = ["ch_in_*", "ch_out_*"]     # chain hop to the next tile across a 12 um channel: 60%
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["rt_*", "rst_n"]           # return to the merge and reset from the band: 70%
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["scan_*"]                  # scan ports, in every mode: a fifth of the clock's period
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]                       # functional ports while scan shifts, against the 100 MHz test clock
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                       # every port, the clock and the reset too
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; a spare flop that the ECO uses stays in its chain"

# The tile's own bench from the patched copy, with the change's own run
[[extra_bench]]
top = "pfe_tile_tb"
files = ["$eco/sources/tests/tile/pfe_tile_tb.sv"]
plusargs = ["+test=main +seed=1", "+test=stall +seed=2", "+test=reset +seed=3", "+test=hold +seed=4", "+test=number +seed=5", "+test=offer +seed=6", "+test=flush_repeat +seed=7"]

# A metal-only change: every cell and all fill in its place, and the tile's abstract
# as released
[frozen]
start = "$eco/base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the ECO uses spare cells of the released tile and changes only its wires, so the base layers and the abstract stay"
