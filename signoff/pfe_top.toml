# Sign-off of pfe_top: the node's block with its eight hardened tiles and sixteen SRAMs
include = ["signoff/pfe_top.limits.toml", "signoff/pfe_top.sources.toml"]
design = "$design"

[vars]
design = "design.json"
tile_views = "build/pfe_tile/views"
tile_report = "build/pfe_tile/signoff/report.json"
top_build = "build/pfe_top"
# release 1.0's global placement, rebuilt from its commit on its own tile views, those of
# commit b6802e6 (make placement-release-1.0)
release_placement = "build/release-1.0/build/pfe_top/stages/global.def"

[files]
synth = "$top_build/synth/synth.v"
def = "$top_build/stages/final.def"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_top.shift.sdc"]

# SRAMs of the kit, with models that write plainly (the kit's own ORs writes)
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# the hardened tile, from the tile's own flow
[[macro]]
name = "pfe_tile"
lef = "$tile_views/pfe_tile.lef"
gds = "$tile_views/pfe_tile.gds"
lib = { slow = "$tile_views/pfe_tile_ss.lib", typical = "$tile_views/pfe_tile_tt.lib", fast = "$tile_views/pfe_tile_ff.lib" }
report = "$tile_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement; the RTL ties the scan outputs low"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the register map is wider than 24 bits, so write data bits 31:24 are ignored"

[[allow]]
what = "unread_input"
names = ["ie_in_data[122]", "ie_in_data[123]", "ie_in_data[124]", "ie_in_data[125]", "ie_in_data[126]", "ie_in_data[127]"]
reason = "bits 127:122 of a home record are ignored (interface, integration engine port)"

[[allow]]
what = "unread_input"
names = ["nl_tx_credit[0]"]
reason = "the node transmits force flits of class 1 only; halo records of class 0 come from the router, so class 0 credits from the peer are never used"

# Resets: each pin enters only the first stage of its own synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
reason = "reset pins, asserted and released through a two-flop synchronizer in their own domain"

# The cfg_clk-domain reset, seen by the clk side of the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_cfg_rst_sync.stage2*"]
modes = ["func", "shift"]
reason = "synchronized cfg_clk-domain reset, synchronized again in clk for the handshake's clk side"

# Register handshake: request into clk, acknowledge back into cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_flag*"]
modes = ["func", "shift"]
reason = "four-phase request flag into the clk side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge_flag*"]
modes = ["func", "shift"]
reason = "four-phase acknowledge flag into the cfg_clk side's two-flop synchronizer"

# Held data, read only after the synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write*", "u_cfg_port.request_address*", "u_cfg_port.request_data*"]
modes = ["func", "shift"]
reason = "request fields, held from before the flag rises until the acknowledge, read in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_read_data*"]
modes = ["func", "shift"]
reason = "read data, written before the acknowledge rises and captured in cfg_clk after the synchronized acknowledge"

# The top's hand-off abstract stays that of release 1.0: outline, pins, pin order and
# ports as in release 1.0's global placement (its pins move no more after it), built
# from that release's own scripts and tile views
[frozen]
start = "$release_placement"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 1.1 rebuilds the top from placement on; the chip keeps release 1.0's abstract of the top"

[power]
mode = "func"
