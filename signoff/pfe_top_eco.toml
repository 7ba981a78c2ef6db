# pfe_top after a metal-only ECO on its released database (make metal-eco-top)
include = ["signoff/pfe_top.limits.toml", "signoff/pfe_top.sources.toml"]
design = "$eco/design.json"

[vars]
# the change and the stage's folder; the patched sources and their design description
# are under it, and base/final.def is the released top's final DEF
change = "qualification_top_step_link_lost"
eco = "build/eco/$change"
tile_views = "build/pfe_tile/views"
tile_report = "build/pfe_tile/signoff/report.json"
[files]
synth = "$eco/synth/synth.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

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
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement; the RTL ties the scan outputs low; a spare flop that the ECO uses stays in its chain"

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
modes = ["func"]
reason = "reset pins, asserted and released through a two-flop synchronizer in their own domain"

# The cfg_clk-domain reset, seen by the clk side of the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_cfg_rst_sync.stage2*"]
modes = ["func"]
reason = "synchronized cfg_clk-domain reset, synchronized again in clk for the handshake's clk side"

# Register handshake: request into clk, acknowledge back into cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_flag*"]
modes = ["func"]
reason = "four-phase request flag into the clk side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge_flag*"]
modes = ["func"]
reason = "four-phase acknowledge flag into the cfg_clk side's two-flop synchronizer"

# Held data, read only after the synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write*", "u_cfg_port.request_address*", "u_cfg_port.request_data*"]
modes = ["func"]
reason = "request fields, held from before the flag rises until the acknowledge, read in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_read_data*"]
modes = ["func"]
reason = "read data, written before the acknowledge rises and captured in cfg_clk after the synchronized acknowledge"

# A metal-only change: every cell and all fill in its place, and the top's abstract
# as released
[frozen]
start = "$eco/base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the ECO uses spare cells of the released top and changes only its wires, so the base layers and the abstract stay"

[power]
mode = "func"
