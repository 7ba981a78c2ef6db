# pfe_top: synthesis with the tiles as hardened blocks, floorplan, scan swap, power grid
# and placement. Included by the top-level Makefile after flow/common.mk.

include $(ROOT)/tools/top.mk

TOP_BUILD := $(BUILD)/pfe_top
TOP_STAGES := $(TOP_BUILD)/stages
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs

# The top runs beside the tile's flow on its own cores; sign-off runs at most four jobs.
# The layout depends on the thread count, so the count is fixed: the final layout was
# built and judged at 4 threads.
TOP_THREADS := 4
TOP_CPUS := 3-6
TOP_SIGNOFF_JOBS := 4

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
# The tile's tap cell. Sign-off's wells item takes as taps the cells of the tap masters
# that the judged level places, so the tiles' taps inside the merged GDS count only when
# the top places the same master (TAPCELL_ASAP7_75t_L there left 1,352 tile n-wells
# without a tap). The two masters differ only in their threshold layers.
TOP_TAP_CELL := TAPCELL_ASAP7_75t_R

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
        report-top built-sources-top sources-top check-sources-top early-top equiv-top ci-top \
        clock-tree-top global-route-top route-top eco-top recover-top reports-top cells-top gds-top flat-timing signoff-top

TOP_TARGETS := synth-top floorplan-top scan-top grid-top global-top resize-top place-top report-top \
  built-sources-top sources-top check-sources-top early-top equiv-top ci-top \
  clock-tree-top global-route-top route-top eco-top recover-top reports-top cells-top gds-top flat-timing signoff-top
$(TOP_TARGETS): private THREADS := $(TOP_THREADS)
$(TOP_TARGETS): private PIN := taskset -c $(TOP_CPUS)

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
	@$(call top_stage,global,global_place.tcl,$(TOP_STAGES)/grid.odb,flow/pfe_top/strips.tcl flow/pfe_top/pins.tcl flow/pfe_top/released_pins.tcl flow/pfe_top/scan_stitch.tcl \
	  flow/scripts/scan_stitch.tcl)

resize-top: global-top
	@$(call top_stage,resize,repair_design.tcl,$(TOP_STAGES)/global.odb)

# Reports and the picture of the placed top. The picture is drawn at 0.27 um a pixel,
# the coarsest at which OpenROAD still draws the cells, and then made smaller.
define top_reports
	@$(call top_run,report,$(TOP_STAGES)/placed.odb flow/pfe_top/report_placed.tcl flow/pfe_top/read.tcl \
	  flow/scripts/timing_summary.tcl flow/scripts/router_markers.tcl $(TOP_FUNC_SDC) $(wildcard signoff/pending), \
	  env $(top_session) TOP_REPORT_STAGE=placed TOP_PENDING=signoff/pending TOP_INPUT=$(TOP_STAGES)/placed.odb \
	  $(call tool_layout,flow/pfe_top/report_placed.tcl))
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
	@$(call top_stage,spares,spares.tcl,$(TOP_STAGES)/placed.odb,flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl)
	@grep '^spares:' $(TOP_LOGS)/spares.log

report-top:
	$(top_reports)

# Clock tree, routing and the final views. The fast corner joins the slow one from the
# clock tree on, for hold repair.
TOP_FAST_LIBS := $(FF_LIBS) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/pfe_tile_ff.lib
TOP_MAX_SKEW := 25
TOP_CLOCK_SLEW := 45
TOP_CTS_OPTIONS := -no_timing
TOP_LEVEL_TOLERANCE := 15
TOP_HOLD_MARGIN := 5
TOP_LAYER_ADJUSTMENT := 0.25
TOP_SCAN_WINDOW := 64

top_late_session = TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_MAX_SKEW=$(TOP_MAX_SKEW) \
                   TOP_CLOCK_SLEW=$(TOP_CLOCK_SLEW) TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
                   TOP_LEVEL_TOLERANCE=$(TOP_LEVEL_TOLERANCE) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
                   TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
                   TOP_SCAN_WINDOW=$(TOP_SCAN_WINDOW)

# $(call top_late_stage,NAME,SCRIPT,INPUT,MORE_INPUTS,MORE_ENVIRONMENT)
top_late_stage = $(call top_run,$(1),$(3) flow/pfe_top/$(2) flow/pfe_top/read.tcl $(TOP_FUNC_SDC) $(TOP_FAST_LIBS) $(4), \
  env $(top_session) $(top_late_session) $(5) TOP_INPUT=$(3) $(call tool_layout,flow/pfe_top/$(2)))

clock-tree-top: place-top
	@$(call top_late_stage,clock_tree,clock_tree.tcl,$(TOP_STAGES)/spares.odb,flow/pfe_top/clock_latency.tcl \
	  flow/pfe_top/scan_reorder.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_chain_check.tcl)
	@grep -E '^clock tree: legal places' $(TOP_LOGS)/clock_tree.log
	@grep -A3 -E '^after clock tree repair' $(TOP_LOGS)/clock_tree.log

global-route-top: clock-tree-top
	@$(call top_late_stage,global_route,global_route.tcl,$(TOP_STAGES)/clock_tree.odb,flow/pfe_top/clock_latency.tcl)
	@grep -E '^global route: ' $(TOP_LOGS)/global_route.log
	@grep -A3 -E '^after global route repair' $(TOP_LOGS)/global_route.log

route-top: global-route-top
	@$(call top_late_stage,route,route.tcl,$(TOP_STAGES)/global_route.odb,$(TOP_STAGES)/global_route.guide \
	  flow/pfe_top/route_finish.tcl flow/scripts/router_markers.tcl)
	@grep -E '^route:' $(TOP_LOGS)/route.log
	@grep -A3 -E '^after detailed route' $(TOP_LOGS)/route.log

# Timing ECO on the routed top, on its extracted parasitics: setup and hold repair with
# margins, the changed nets routed again, fill (stages/eco.*).
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
# slew limit in ps of the ECO stages, 5 % under the libraries' 320 ps, and the ps by
# which they take the link inputs' budget later (eco.tcl)
TOP_ECO_SLEW_LIMIT := 304
TOP_ECO_LINK_MARGIN := 12
eco-top: route-top
	@$(call top_late_stage,eco,eco.tcl,$(TOP_STAGES)/routed.odb,$(TOP_STAGES)/routed.spef \
	  flow/pfe_top/route_finish.tcl flow/scripts/router_markers.tcl, TOP_SPEF=$(TOP_STAGES)/routed.spef \
	  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) TOP_ECO_LINK_MARGIN=$(TOP_ECO_LINK_MARGIN))
	@grep -E '^(eco|route):' $(TOP_LOGS)/eco.log
	@grep -A3 -E '^after detailed route' $(TOP_LOGS)/eco.log

# Recovery ECO on the timing ECO's database (recover.tcl): hold buffers that no end needs
# and setup-repair buffers whose driver takes their loads come out, the changed nets are
# routed again, and SLVT cells go back to LVT where every path through them keeps its
# margin; the power grid's missing rail vias are added on the way (rail_vias.tcl). The margins are sign-off's bars (setup +5.3 ps at SS, hold +4.0 ps at FF) plus
# the largest gap measured between this flow's extraction and sign-off's on release
# 1.0's layout (recover.tcl's header). Its database, netlist and parasitics
# (stages/final.*) are the top's final views, which every later target reads.
TOP_RECOVER_SETUP_MARGIN := 12.1
TOP_RECOVER_SCAN_HOLD_MARGIN := 6.6
TOP_RECOVER_HOLD_MARGIN := 12.2
recover-top: eco-top
	@$(call top_late_stage,recover,recover.tcl,$(TOP_STAGES)/eco.odb,$(TOP_STAGES)/eco.spef \
	  flow/pfe_top/route_finish.tcl flow/pfe_top/rail_vias.tcl flow/scripts/router_markers.tcl, TOP_SPEF=$(TOP_STAGES)/eco.spef \
	  TOP_RECOVER_SETUP_MARGIN=$(TOP_RECOVER_SETUP_MARGIN) TOP_RECOVER_SCAN_HOLD_MARGIN=$(TOP_RECOVER_SCAN_HOLD_MARGIN) \
	  TOP_RECOVER_HOLD_MARGIN=$(TOP_RECOVER_HOLD_MARGIN) TOP_ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
	  TOP_ECO_LINK_MARGIN=$(TOP_ECO_LINK_MARGIN))
	@grep -E '^recover: (before|after the recovery)' $(TOP_LOGS)/recover.log
	@grep -A3 -E '^after detailed route' $(TOP_LOGS)/recover.log

# The stages whose DEF md5 and slack reports-top writes into reports/stage_record.txt,
# so that a rebuild can be compared with a release stage by stage
TOP_RECORD_STAGES := floorplan scan grid global resized placed spares clock_tree global_route routed eco final

# The project's own reports on the final top (after the ECO): limits of the floorplan,
# utilization, SLVT share and timing at both corners on the extracted parasitics (reports/final_*),
# skew and insertion delay across the levels at each corner (reports/clock_levels_*),
# and the pictures of the routed top (the spare cells in magenta in pfe_top_spares.png).
TOP_REPORT_INPUTS := $(TOP_STAGES)/final.odb $(TOP_STAGES)/final.spef $(TOP_REPORTS)/recover/markers.txt \
  flow/pfe_top/report_placed.tcl flow/scripts/router_markers.tcl \
  flow/pfe_top/read.tcl flow/scripts/timing_summary.tcl $(TOP_FUNC_SDC) $(TOP_FAST_LIBS) $(wildcard signoff/pending)
TOP_CLOCK_INPUTS := $(TOP_STAGES)/final.odb $(TOP_STAGES)/final.spef flow/pfe_top/clock_report.tcl \
  flow/pfe_top/clock_latency.tcl flow/scripts/clock_levels.tcl flow/pfe_top/read.tcl $(TOP_FUNC_SDC)
# Largest clock offset in ps between the tiles' registers, and between them and the top's
# flops or SRAMs: 5% of the clk period, the bound that sign-off puts on port registers
# against the mean arrival.
TOP_LEVEL_SKEW_LIMIT := 37

reports-top: recover-top
	@$(call top_run,report_final,$(TOP_REPORT_INPUTS), \
	  env $(top_session) $(top_late_session) TOP_REPORT_STAGE=final TOP_SPEF=$(TOP_STAGES)/final.spef \
	  TOP_PENDING=signoff/pending TOP_INPUT=$(TOP_STAGES)/final.odb $(call tool_layout,flow/pfe_top/report_placed.tcl))
	@cat $(TOP_REPORTS)/final_summary.txt
	@$(call top_run,clock_levels_ss,$(TOP_CLOCK_INPUTS) $(TILE_LIB_SS), \
	  env $(top_session) TOP_LEVEL_SKEW_LIMIT=$(TOP_LEVEL_SKEW_LIMIT) TOP_CORNER=ss TOP_SPEF=$(TOP_STAGES)/final.spef \
	  TOP_CLOCK_REPORT=$(TOP_REPORTS)/clock_levels_ss.txt TOP_INPUT=$(TOP_STAGES)/final.odb \
	  $(call tool_layout,flow/pfe_top/clock_report.tcl))
	@$(call top_run,clock_levels_ff,$(TOP_CLOCK_INPUTS) $(TOP_FAST_LIBS), \
	  env $(top_session) TOP_LIBS="$(TOP_FAST_LIBS)" TOP_LEVEL_SKEW_LIMIT=$(TOP_LEVEL_SKEW_LIMIT) TOP_CORNER=ff TOP_SPEF=$(TOP_STAGES)/final.spef \
	  TOP_CLOCK_REPORT=$(TOP_REPORTS)/clock_levels_ff.txt TOP_INPUT=$(TOP_STAGES)/final.odb \
	  $(call tool_layout,flow/pfe_top/clock_report.tcl))
	@tail -4 $(TOP_REPORTS)/clock_levels_ss.txt
	@flow/scripts/stage_record.sh $(TOP_STAGES) $(TOP_LOGS) $(TOP_RECORD_STAGES) > $(TOP_REPORTS)/stage_record.txt
	@cat $(TOP_REPORTS)/stage_record.txt
	@QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_STAGES)/final.def TOP_IMAGE=$(TOP_REPORTS)/pfe_top_routed_full.png \
	  TOP_TECH_LEF=$(TECH_LEF) TOP_LEFS="$(TOP_LEFS)" \
	  $(PIN) openroad -exit -no_splash -no_init flow/pfe_top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1
	@if command -v magick > /dev/null; then \
	  magick $(TOP_REPORTS)/pfe_top_routed_full.png -resize 1400x -colors 32 PNG8:$(TOP_REPORTS)/pfe_top_routed.png; \
	else \
	  cp $(TOP_REPORTS)/pfe_top_routed_full.png $(TOP_REPORTS)/pfe_top_routed.png; \
	fi
	@$(PIN) klayout -zz -r $(ROOT)/flow/scripts/picture.py -rd lefs="$(TECH_LEF) $(TOP_LEFS)" \
	  -rd def=$(ROOT)/$(TOP_STAGES)/final.def -rd image=$(ROOT)/$(TOP_REPORTS)/pfe_top_spares.png > $(TOP_LOGS)/picture_spares.log 2>&1 || \
	  { tail -5 $(TOP_LOGS)/picture_spares.log; exit 1; }

# The cells that the layout stages add to the synthesized netlist, by class and by the
# stage that added them, the SLVT cells by the setup slack through them, and the hold
# buffers by the mode and the path that need them (reports/added_cells.txt)
TOP_STAGE_ORDER := floorplan scan global resized placed spares clock_tree global_route routed eco
TOP_STAGE_DEFS := $(foreach stage,$(TOP_STAGE_ORDER),$(TOP_STAGES)/$(stage).def)
cells-top: recover-top
	@$(call top_run,added_cells,$(TOP_STAGES)/final.odb $(TOP_STAGES)/final.spef $(TOP_STAGE_DEFS) \
	  flow/scripts/added_cells.tcl flow/scripts/cell_classes.tcl flow/pfe_top/read.tcl $(TOP_FUNC_SDC), \
	  env $(top_session) TOP_SPEF=$(TOP_STAGES)/final.spef TOP_STAGE_NAME=final \
	  TOP_STAGE_DEFS="$(foreach stage,$(TOP_STAGE_ORDER),$(stage)=$(TOP_STAGES)/$(stage).def)" \
	  TOP_CELL_REPORT=$(TOP_REPORTS)/added_cells.txt TOP_INPUT=$(TOP_STAGES)/final.odb \
	  $(call tool_layout,flow/scripts/added_cells.tcl))
	@sed -n '/^class/,/^SLVT/p' $(TOP_REPORTS)/added_cells.txt

# GDS of the routed top, with the kit's cell layouts and the tile's GDS; the SRAMs stay
# black boxes, as in the kit's own flow
TOP_GDS := $(TOP_BUILD)/final.gds
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
gds-top: recover-top
	@$(call top_run,gds,$(TOP_STAGES)/final.def flow/pfe_top/merge_gds.py $(TOP_TILE_VIEWS)/pfe_tile.gds $(TILE_LEF), \
	  $(PIN) klayout -zz -r $(ROOT)/flow/pfe_top/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS) $(TOP_TILE_VIEWS)/pfe_tile.gds" \
	  -rd black_boxes="fakeram_*" -rd def=$(ROOT)/$(TOP_STAGES)/final.def -rd top=pfe_top -rd out=$(ROOT)/$(TOP_GDS))
	@grep '^merge' $(TOP_LOGS)/gds.log

# Flat timing of the whole hierarchy at SS and FF: both levels' hand-off netlists and
# parasitics (the top's, and the tile's for each of its eight copies) with the top's
# shipped constraints. Its port slacks are compared with those of the top's sign-off of
# the same layout, which must have run before.
TOP_FLAT_SIGNOFF ?= $(TOP_BUILD)/signoff
TOP_FLAT_INPUTS = $(TOP_STAGES)/final.v $(TOP_VIEWS)/pfe_top.spef $(TOP_VIEWS)/pfe_top.func.sdc \
  $(TOP_TILE_VIEWS)/final.v $(TOP_TILE_VIEWS)/pfe_tile.spef flow/scripts/flat_timing.tcl flow/scripts/timing_summary.tcl \
  $(TOP_FLAT_SIGNOFF)/report.json $(wildcard signoff/pending)
top_flat_session = FLAT_TECH_LEF=$(TECH_LEF) FLAT_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" FLAT_TOP=pfe_top \
  FLAT_TOP_NETLIST=$(TOP_STAGES)/final.v FLAT_TOP_SPEF=$(TOP_VIEWS)/pfe_top.spef FLAT_BLOCK=pfe_tile \
  FLAT_BLOCK_NETLIST=$(TOP_TILE_VIEWS)/final.v FLAT_BLOCK_SPEF=$(TOP_TILE_VIEWS)/pfe_tile.spef \
  FLAT_SDC=$(TOP_VIEWS)/pfe_top.func.sdc FLAT_SIGNOFF=$(TOP_FLAT_SIGNOFF) FLAT_DEF=$(TOP_STAGES)/final.def \
  FLAT_REPORTS=$(TOP_REPORTS)/flat FLAT_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR)

flat-timing: views-sdc-top
	@$(call top_run,flat_ss,$(TOP_FLAT_INPUTS), \
	  env $(top_flat_session) FLAT_LIBS="$(SS_LIBS) $(SRAM_LIBS)" FLAT_CORNER=ss $(call tool_layout,flow/scripts/flat_timing.tcl))
	@cat $(TOP_REPORTS)/flat/flat_ss_summary.txt
	@$(call top_run,flat_ff,$(TOP_FLAT_INPUTS), \
	  env $(top_flat_session) FLAT_LIBS="$(FF_LIBS) $(SRAM_LIBS)" FLAT_CORNER=ff $(call tool_layout,flow/scripts/flat_timing.tcl))
	@cat $(TOP_REPORTS)/flat/flat_ff_summary.txt

# The whole sign-off of the routed top, after the project's own checks. It takes about
# an hour, most of it in drc, so it is not part of ci-top; the tile's own run must have
# passed for the check of the levels, and release 1.0's placement must be built for the
# frozen check (check-pins-top builds it and compares the released pins with it). Flat
# timing and the read-back of the views compare their port slacks with this run's, so
# they follow it, and so does the four-state reset check of the final netlist. TOP_SIGNOFF_FLAGS=--record renews the top's row of
# runs/signoff.csv.
TOP_SIGNOFF_FLAGS ?=
signoff-top: gds-top reports-top scan-test-top views-top check-pins-top spares-report-top
	$(PIN) $(SIGNOFF) run signoff/pfe_top.toml -j $(TOP_SIGNOFF_JOBS) -D tile_views=$(TOP_TILE_VIEWS) \
	  $(TOP_SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff
	@$(MAKE) --no-print-directory flat-timing views-check-top reset-check-top

# The ten worst setup paths at SS and hold paths at FF of the routed top, on the
# parasitics of the top's whole sign-off, which must have run, with where each path
# starts and ends on the floorplan (reports/worst_paths_ss.txt, worst_paths_ff.txt)
TOP_WORST_SIGNOFF ?= $(TOP_BUILD)/signoff
.PHONY: worst-paths-top
worst-paths-top: private THREADS := $(TOP_THREADS)
worst-paths-top: private PIN := taskset -c $(TOP_CPUS)
worst-paths-top:
	@$(call top_run,worst_paths_ss,$(TOP_STAGES)/final.odb $(TOP_WORST_SIGNOFF)/parasitics/SS.spef flow/scripts/worst_paths.tcl \
	  flow/pfe_top/read.tcl $(TOP_FUNC_SDC), env $(top_session) WORST_CORNER=ss WORST_KIND=max \
	  WORST_SPEF=$(TOP_WORST_SIGNOFF)/parasitics/SS.spef WORST_REPORT=$(TOP_REPORTS)/worst_paths_ss.txt \
	  TOP_INPUT=$(TOP_STAGES)/final.odb $(call tool_layout,flow/scripts/worst_paths.tcl))
	@$(call top_run,worst_paths_ff,$(TOP_STAGES)/final.odb $(TOP_WORST_SIGNOFF)/parasitics/FF.spef flow/scripts/worst_paths.tcl \
	  flow/pfe_top/read.tcl $(TOP_FUNC_SDC), env $(top_session) TOP_LIBS="$(TOP_FAST_LIBS)" WORST_CORNER=ff WORST_KIND=min \
	  WORST_SPEF=$(TOP_WORST_SIGNOFF)/parasitics/FF.spef WORST_REPORT=$(TOP_REPORTS)/worst_paths_ff.txt \
	  TOP_INPUT=$(TOP_STAGES)/final.odb $(call tool_layout,flow/scripts/worst_paths.tcl))
	@cat $(TOP_REPORTS)/worst_paths_ss.txt $(TOP_REPORTS)/worst_paths_ff.txt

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
	@$(PIN) $(SIGNOFF) run signoff/pfe_top.toml -j $(TOP_SIGNOFF_JOBS) -D tile_views=$(TOP_TILE_VIEWS) --early $(TOP_STAGES)/placed.def --out $(TOP_BUILD)/signoff-early

TOP_EQUIVALENCE_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(TILE_LIB_SS)

# Equivalence of the top's last netlist, the routed one, with its RTL, tiles and SRAMs
# at their pins. The scan outputs leave both, since the stitched chains drive them, and
# the free spare cells leave the netlist (flow/scripts/drop_spares.py).
equiv-top: recover-top
	@mkdir -p $(TOP_BUILD)/reference
	@$(call tool_top_reference,$(TOP_BUILD)/reference/ref.v) > $(TOP_LOGS)/reference.log 2>&1 || \
	  { tail -20 $(TOP_LOGS)/reference.log; exit 1; }
	@env $(top_session) TOP_INPUT=$(TOP_STAGES)/final.odb TOP_EQUIVALENCE_NETLIST=$(TOP_BUILD)/reference/final_spares.v \
	  $(call tool_layout,flow/pfe_top/equivalence_netlist.tcl) > $(TOP_LOGS)/equivalence_netlist.log 2>&1 || \
	  { tail -20 $(TOP_LOGS)/equivalence_netlist.log; exit 1; }
	@python3 flow/scripts/drop_spares.py $(TOP_BUILD)/reference/final_spares.v $(TOP_BUILD)/reference/final.v
	@$(call tool_top_equivalence,$(TOP_BUILD),$(TOP_BUILD)/reference/final.v,$(TOP_BUILD)/reference/ref.v)

# The top's flow at full size through detailed routing and the timing ECO, then its
# checks: unrouted nets stop route-top and eco-top, and reports-top stops on router
# markers or a negative slack that the pending list does not hold.
ci-top: place-top check-sources-top early-top recover-top reports-top equiv-top scan-test-top spares-report-top
