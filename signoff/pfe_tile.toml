# pfe_tile, the hardened tile: its implementation, modes and partition budgets.
include = "signoff/pfe_tile.limits.toml"
design = "designs/pfe_tile.json"

[vars]
# release 1.1's placed tile, rebuilt from its commit (make placement-release-1.1)
release_placement = "build/release-1.1/build/pfe_tile/placed.def"

[files]
synth = "build/pfe_tile/synth.v"
def = "build/pfe_tile/final.def"
gds = "build/pfe_tile/final.gds"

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

# Partition budgets: the part of the period outside the tile on each hop that the top
# times from register to register. The constraints give the derivation.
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tile's own bench, for the mutant and coverage checks: it drives rt_ready
# directly, which the top's merge never holds low while candidates run
[[extra_bench]]
top = "pfe_tile_tb"
files = ["tests/tile/pfe_tile_tb.sv"]
plusargs = ["+test=main +seed=1", "+test=stall +seed=2", "+test=reset +seed=3", "+test=hold +seed=4", "+test=number +seed=5", "+test=offer +seed=6"]

# The tile's abstract stays that of release 1.1 (release 1.0's too): outline, pins, pin
# order and ports as in its placed tile, built from that release's own scripts
[frozen]
start = "$release_placement"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 1.2 adds spare cells to the tile's layout; the top and the chip keep release 1.1's abstract of the tile"
