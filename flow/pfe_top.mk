# pfe_top: synthesis with the tiles as hardened blocks, floorplan, scan swap, power grid
# and placement. Included by the top-level Makefile after flow/common.mk.

include $(ROOT)/tools/top.mk

TOP_BUILD := $(BUILD)/pfe_top
TOP_STAGES := $(TOP_BUILD)/stages
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs

# The top runs beside the tile's flow on its own cores.
TOP_THREADS := 4
TOP_CPUS := 5-8

# the top's own RTL; the tiles come in as hardened blocks
TOP_RTL := rtl/pfe_pkg.sv \
           rtl/pfe_sync.sv \
           rtl/pfe_clock_gate.sv \
           rtl/pfe_sram_256x128.sv \
           rtl/pfe_sram_256x64.sv \
           rtl/pfe_reset_sync.sv \
           rtl/pfe_cfg_port.sv \
           rtl/pfe_cfg_bridge.sv \
           rtl/pfe_registers.sv \
           rtl/pfe_controller.sv \
           rtl/pfe_ie_port.sv \
           rtl/pfe_flit_buffer.sv \
           rtl/pfe_link_rx.sv \
           rtl/pfe_link_tx.sv \
           rtl/pfe_bead_store.sv \
           rtl/pfe_feeder.sv \
           rtl/pfe_return_fifo.sv \
           rtl/pfe_merge.sv \
           rtl/pfe_force_store.sv \
           rtl/pfe_output.sv \
           rtl/pfe_top.sv

TOP_FUNC_SDC := constraints/pfe_top.func.sdc
TOP_SHIFT_SDC := constraints/pfe_top.shift.sdc

# SRAM views of the kit (typical timing only)
SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# The tile's abstract and timing views, from the tile's flow (make views-tile), which
# the top's synthesis waits for.
TOP_TILE_VIEWS ?= $(BUILD)/pfe_tile/views
TOP_TILE_TARGET ?= views-tile
TILE_LEF := $(TOP_TILE_VIEWS)/pfe_tile.lef
TILE_LIB_SS := $(TOP_TILE_VIEWS)/pfe_tile_ss.lib

TOP_LEFS := $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)
TOP_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(TILE_LIB_SS)
TOP_TAP_CELL := TAPCELL_ASAP7_75t_L

TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
TOP_SCAN_SWAP := flow/pfe_tile/scan_swap.tcl
TOP_PLACE_DENSITY := 0.65

# environment of every layout session of the top
top_session = TOP_THREADS=$(TOP_THREADS) \
              TOP_PLATFORM_DIR=$(PLATFORM_DIR) \
              TOP_TECH_LEF=$(TECH_LEF) \
              TOP_LEFS="$(TOP_LEFS)" \
              TOP_LIBS="$(TOP_LIBS)" \
              TOP_TAP_CELL=$(TOP_TAP_CELL) \
              TOP_SDC=$(TOP_FUNC_SDC) \
              TOP_NETLIST=$(TOP_NETLIST) \
              TOP_STAGE_DIR=$(TOP_STAGES) \
              TOP_REPORTS=$(TOP_REPORTS) \
              TOP_REPAIR_DONT_USE="$(REPAIR_DONT_USE)" \
              TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# A stage runs when its inputs or its command change; each keeps its log under logs/.
# $(call top_run,NAME,INPUTS,COMMAND)
top_run = $(STAGE_RUNNER) $(TOP_BUILD)/stamps/$(1) "$(2)" $(TOP_LOGS)/$(1).log $(3)

# $(call top_stage,NAME,SCRIPT,INPUT,MORE_INPUTS)
top_stage = $(call top_run,$(1),$(3) flow/pfe_top/$(2) flow/pfe_top/read.tcl $(TOP_FUNC_SDC) $(4), \
  env $(top_session) TOP_INPUT=$(3) $(call tool_layout,flow/pfe_top/$(2)))

.PHONY: synth-top floorplan-top scan-top grid-top global-top resize-top place-top \
        report-top built-sources-top sources-top check-sources-top early-top equiv-top ci-top

synth-top floorplan-top scan-top grid-top global-top resize-top place-top report-top \
built-sources-top sources-top check-sources-top early-top equiv-top ci-top: private THREADS := $(TOP_THREADS)
synth-top floorplan-top scan-top grid-top global-top resize-top place-top report-top \
built-sources-top sources-top check-sources-top early-top equiv-top ci-top: private PIN := taskset -c $(TOP_CPUS)

# synthesis, with the same script and settings as the tile's
synth-top: $(TOP_TILE_TARGET)
	@$(call top_run,synth,$(TOP_RTL) $(TOP_FUNC_SDC) $(TILE_LIB_SS) tools/synth.tcl, \
	  env SYNTH_TOP=pfe_top SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIBS) $(TILE_LIB_SS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(TOP_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_RESETS="rst_n cfg_rst_n" SYNTH_OUT=$(TOP_BUILD)/synth \
	  THREADS=$(TOP_THREADS) $(call tool_synth))

# layout stages, each from the database of the one before
floorplan-top: synth-top
	@$(call top_stage,floorplan,floorplan.tcl,$(TOP_NETLIST),$(TILE_LEF) flow/pfe_top/pins.tcl)

# the scan swap is the tile's own script, run on the top's database
scan-top: floorplan-top
	@$(call top_run,scan,$(TOP_STAGES)/floorplan.odb $(TOP_SCAN_SWAP) flow/pfe_tile/setup.tcl, \
	  env FLOW_DIR=flow FLOW_OUT=$(TOP_STAGES) FLOW_LEFS="$(TECH_LEF) $(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
	  $(call tool_layout,$(TOP_SCAN_SWAP)))

grid-top: scan-top
	@$(call top_stage,grid,power_grid.tcl,$(TOP_STAGES)/scan.odb)

global-top: grid-top
	@$(call top_stage,global,global_place.tcl,$(TOP_STAGES)/grid.odb,flow/pfe_top/strips.tcl flow/pfe_top/pins.tcl flow/pfe_top/scan_stitch.tcl)

resize-top: global-top
	@$(call top_stage,resize,repair_design.tcl,$(TOP_STAGES)/global.odb)

# Reports and the picture of the placed top. The picture is drawn at 0.27 um a pixel,
# the coarsest at which OpenROAD still draws the cells, and then made smaller.
define top_reports
	@$(call top_stage,report,report_placed.tcl,$(TOP_STAGES)/placed.odb)
	@QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_STAGES)/placed.def TOP_IMAGE=$(TOP_REPORTS)/pfe_top_placed_full.png \
	  TOP_TECH_LEF=$(TECH_LEF) TOP_LEFS="$(TOP_LEFS)" \
	  $(PIN) openroad -exit -no_splash -no_init flow/pfe_top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	@if command -v magick > /dev/null; then \
	  magick $(TOP_REPORTS)/pfe_top_placed_full.png -resize 1400x -colors 32 PNG8:$(TOP_REPORTS)/pfe_top_placed.png; \
	else \
	  echo "no ImageMagick: the picture stays at full size"; \
	  cp $(TOP_REPORTS)/pfe_top_placed_full.png $(TOP_REPORTS)/pfe_top_placed.png; \
	fi
	@cat $(TOP_REPORTS)/placed_summary.txt
endef

place-top: resize-top
	@$(call top_stage,timing,repair_timing.tcl,$(TOP_STAGES)/resized.odb)
	$(top_reports)

report-top:
	$(top_reports)

# Feed points of the grid for sign-off: a generated file, committed. sources-top writes
# it; check-sources-top fails when the committed copy no longer matches the grid.
TOP_SOURCES := signoff/pfe_top.sources.toml
TOP_SOURCES_BUILT := $(TOP_BUILD)/pfe_top.sources.toml

built-sources-top: grid-top
	@$(call top_run,sources,$(TOP_STAGES)/grid.odb flow/pfe_top/power_sources.tcl flow/pfe_top/read.tcl, \
	  env $(top_session) TOP_INPUT=$(TOP_STAGES)/grid.odb TOP_SOURCES=$(TOP_SOURCES_BUILT) \
	  $(call tool_layout,flow/pfe_top/power_sources.tcl))

sources-top: built-sources-top
	@cp $(TOP_SOURCES_BUILT) $(TOP_SOURCES)

check-sources-top: built-sources-top
	@cmp -s $(TOP_SOURCES_BUILT) $(TOP_SOURCES) || \
	  { echo "$(TOP_SOURCES) does not match the power grid: run make sources-top"; exit 1; }

# sign-off's early checks of the constraints and taps on the placed top
early-top: place-top
	@$(SIGNOFF) run signoff/pfe_top.toml -j $(TOP_THREADS) -D tile_views=$(TOP_TILE_VIEWS) --early $(TOP_STAGES)/placed.def --out $(TOP_BUILD)/signoff-early

TOP_EQUIVALENCE_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(TILE_LIB_SS)

# Equivalence of the top's last netlist, the placed one, with its RTL, tiles and SRAMs
# at their pins. The scan outputs leave both, since the stitched chains drive them, and
# the copy of the netlist takes the first tile's scan inputs from their ports again.
equiv-top: place-top
	@mkdir -p $(TOP_BUILD)/reference
	@$(call tool_top_reference,$(TOP_BUILD)/reference/ref.v) > $(TOP_LOGS)/reference.log 2>&1 || \
	  { tail -20 $(TOP_LOGS)/reference.log; exit 1; }
	@env $(top_session) TOP_INPUT=$(TOP_STAGES)/placed.odb TOP_EQUIVALENCE_NETLIST=$(TOP_BUILD)/reference/placed.v \
	  $(call tool_layout,flow/pfe_top/equivalence_netlist.tcl) > $(TOP_LOGS)/equivalence_netlist.log 2>&1 || \
	  { tail -20 $(TOP_LOGS)/equivalence_netlist.log; exit 1; }
	@$(call tool_top_equivalence,$(TOP_BUILD),$(TOP_BUILD)/reference/placed.v,$(TOP_BUILD)/reference/ref.v)

# the top's flow as far as it goes, then its checks
ci-top: place-top check-sources-top early-top equiv-top
