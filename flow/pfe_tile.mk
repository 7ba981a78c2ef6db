# pfe_tile: synthesis, floorplan, scan swap, power grid and placement

TILE_BUILD := $(BUILD)/pfe_tile
TILE_OUT := $(ROOT)/$(TILE_BUILD)
TILE_FLOW := $(ROOT)/flow/pfe_tile
TILE_SDC := constraints/pfe_tile.func.sdc
TILE_OUTLINE := flow/pfe_tile/outline.tcl
TILE_CONFIG := signoff/pfe_tile.toml

# global placement's target density over the 64% start
TILE_PLACE_DENSITY ?= 0.78

# worst setup slack that placement must reach: 5% of the period
TILE_SLACK_GOAL := -37

# Settings of every layout session of the tile
TILE_ENV = FLOW_DIR=$(ROOT)/flow FLOW_OUT=$(TILE_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS)" FLOW_LIBS="$(SS_LIBS)" FLOW_SDC=$(ROOT)/$(TILE_SDC) \
  FLOW_NETLIST=$(TILE_OUT)/synth.v FLOW_DONT_USE="$(REPAIR_DONT_USE)" \
  FLOW_PLACE_DENSITY=$(TILE_PLACE_DENSITY)

.PHONY: synth-tile count-tile outline-tile floorplan-tile place-tile cts-tile global-route-tile route-tile \
        gds-tile reports-tile picture-tile views-tile early-tile equiv-tile scan-test-tile signoff-tile \
        ci-tile clean-tile

# file list: the package, then every module that pfe_tile instantiates, as elaboration finds them
$(TILE_BUILD)/files.f: FORCE
	@mkdir -p $(TILE_BUILD)
	@$(call tool_hierarchy,pfe_tile,$(TILE_BUILD)/hierarchy.v,rtl/pfe_pkg.sv rtl/pfe_tile.sv,$(call vt_libs,LVT,SS)) \
	  > $(TILE_BUILD)/hierarchy.log 2>&1 || (cat $(TILE_BUILD)/hierarchy.log; exit 1)
	@{ echo rtl/pfe_pkg.sv; sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(TILE_BUILD)/hierarchy.v \
	  | sed 's/__[0-9a-f]*$$//' | sort -u | sed 's|^\(.*\)$$|rtl/\1.sv|'; } > $@.new
	@for file in $$(cat $@.new); do test -f $$file || { echo "no file $$file for its module"; exit 1; }; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

TILE_FILES = $(shell cat $(TILE_BUILD)/files.f)

# synthesis at the slow corner
synth-tile: $(TILE_BUILD)/files.f
	@$(call stage,synth,$(TILE_BUILD),$(TILE_FILES) tools/synth.tcl $(TILE_SDC),$(TILE_BUILD)/synth.log) \
	  env SYNTH_TOP=pfe_tile SYNTH_FILES="$(TILE_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SDC=$(TILE_SDC) SYNTH_RESETS=rst_n SYNTH_OUT=$(TILE_BUILD) THREADS=$(THREADS) \
	  $(call tool_synth)
	@grep -E 'FLOW-040|^cells|^area|^worst' $(TILE_BUILD)/synth.log

# Cell counts for one and two force pipelines. NUM_PIPES is a package constant, so the
# one-pipe netlist is made from a copy of the package.
TILE_ONE_PIPE := $(TILE_BUILD)/one_pipe
count-tile: synth-tile
	@mkdir -p $(TILE_ONE_PIPE)
	@sed 's/localparam int NUM_PIPES = [0-9]*;/localparam int NUM_PIPES = 1;/' rtl/pfe_pkg.sv > $(TILE_ONE_PIPE)/pfe_pkg.sv
	@grep -q 'NUM_PIPES = 1;' $(TILE_ONE_PIPE)/pfe_pkg.sv
	@$(call stage,synth_one_pipe,$(TILE_BUILD),$(TILE_ONE_PIPE)/pfe_pkg.sv $(TILE_FILES) tools/synth.tcl $(TILE_SDC),$(TILE_ONE_PIPE)/synth.log) \
	  env SYNTH_TOP=pfe_tile SYNTH_FILES="$(TILE_ONE_PIPE)/pfe_pkg.sv $(filter-out rtl/pfe_pkg.sv,$(TILE_FILES))" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(TILE_SDC) SYNTH_RESETS=rst_n SYNTH_OUT=$(TILE_ONE_PIPE) \
	  THREADS=$(THREADS) $(call tool_synth)
	@echo "two pipes:"; grep -E '^cells|^registers|^area|^worst' $(TILE_BUILD)/synth.log
	@echo "one pipe:"; grep -E '^cells|^registers|^area|^worst' $(TILE_ONE_PIPE)/synth.log

# Outline from the synthesized area. The result is committed and read by the top's
# floorplan, so it is made on request and not by every synthesis.
outline-tile: synth-tile
	@env $(TILE_ENV) FLOW_OUTLINE=$(ROOT)/$(TILE_OUTLINE) $(call tool_layout,$(ROOT)/flow/scripts/tile_outline.tcl) \
	  > $(TILE_BUILD)/outline.log 2>&1 || (tail -20 $(TILE_BUILD)/outline.log; exit 1)
	@grep -E '^cells|^band' $(TILE_BUILD)/outline.log
	@cat $(TILE_OUTLINE)

# layout stages, each from the database of the one before
TILE_SETUP := flow/pfe_tile/setup.tcl $(TILE_SDC)

floorplan-tile: synth-tile
	@$(call stage,floorplan,$(TILE_BUILD),$(TILE_BUILD)/synth.v $(TILE_OUTLINE) flow/pfe_tile/floorplan.tcl flow/pfe_tile/pin_access.tcl $(TILE_SETUP),$(TILE_BUILD)/floorplan.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/floorplan.tcl)
	@$(call stage,scan,$(TILE_BUILD),$(TILE_BUILD)/floorplan.odb flow/pfe_tile/scan_swap.tcl $(TILE_SETUP),$(TILE_BUILD)/scan.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/scan_swap.tcl)
	@grep '^scan swap' $(TILE_BUILD)/scan.log
	@$(call stage,pdn,$(TILE_BUILD),$(TILE_BUILD)/scan.odb flow/pfe_tile/pdn.tcl $(TILE_SETUP),$(TILE_BUILD)/pdn.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/pdn.tcl)

place-tile: floorplan-tile
	@$(call stage,global,$(TILE_BUILD),$(TILE_BUILD)/pdn.odb flow/pfe_tile/place_global.tcl $(TILE_SETUP),$(TILE_BUILD)/global.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/place_global.tcl)
	@$(call stage,stitched,$(TILE_BUILD),$(TILE_BUILD)/global.odb flow/pfe_tile/scan_stitch.tcl flow/scripts/scan_stitch.tcl $(TILE_SETUP),$(TILE_BUILD)/stitched.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/scan_stitch.tcl)
	@grep '^scan stitch: [0-9]' $(TILE_BUILD)/stitched.log
	@$(call stage,placed,$(TILE_BUILD),$(TILE_BUILD)/stitched.odb flow/pfe_tile/place_detail.tcl $(TILE_SETUP),$(TILE_BUILD)/placed.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/place_detail.tcl)
	@$(call stage,spares,$(TILE_BUILD),$(TILE_BUILD)/placed.odb flow/pfe_tile/spares.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl $(TILE_SETUP),$(TILE_BUILD)/spares.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/spares.tcl)
	@grep '^spares:' $(TILE_BUILD)/spares.log

# From the clock tree on, every session loads the slow and the fast corner.
# Skew bound of the tree in ps: port registers must lie within 30 ps of the mean arrival.
TILE_MAX_SKEW ?= 25
# Margins of repair in ps from the clock tree on: hold at either corner, which flat
# timing with the top reads a few ps worse than the tile alone, and setup for what the
# extraction and the top's views may take.
TILE_HOLD_MARGIN ?= 5
TILE_SETUP_MARGIN ?= 10
# flops of the location order within which the chains are regrouped by leaf clock net
TILE_SCAN_WINDOW ?= 64
# share of each routing layer's tracks that global routing keeps back for the detailed router
TILE_LAYER_ADJUSTMENT ?= 0.25
# wall time limit of detailed routing in s, to keep the flow within the CI budget
TILE_ROUTE_TIME_LIMIT ?= 1800
TILE_ROUTE_ENV = $(TILE_ENV) FLOW_FAST_LIBS="$(FF_LIBS)" FLOW_MAX_SKEW=$(TILE_MAX_SKEW) \
  FLOW_HOLD_MARGIN=$(TILE_HOLD_MARGIN) FLOW_SETUP_MARGIN=$(TILE_SETUP_MARGIN) \
  FLOW_SCAN_WINDOW=$(TILE_SCAN_WINDOW) FLOW_LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT) \
  FLOW_ROUTE_TIME_LIMIT=$(TILE_ROUTE_TIME_LIMIT)

cts-tile: place-tile
	@$(call stage,cts,$(TILE_BUILD),$(TILE_BUILD)/spares.odb flow/pfe_tile/cts.tcl flow/pfe_tile/scan_reorder.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_chain_check.tcl $(TILE_SETUP),$(TILE_BUILD)/cts.log) \
	  env $(TILE_ROUTE_ENV) $(call tool_layout,$(TILE_FLOW)/cts.tcl)
	@grep -A1 -E '^after clock tree repair' $(TILE_BUILD)/cts.log

global-route-tile: cts-tile
	@$(call stage,global_route,$(TILE_BUILD),$(TILE_BUILD)/cts.odb flow/pfe_tile/global_route.tcl flow/pfe_tile/pin_access.tcl $(TILE_SETUP),$(TILE_BUILD)/global_route.log) \
	  env $(TILE_ROUTE_ENV) $(call tool_layout,$(TILE_FLOW)/global_route.tcl)
	@grep '^pin access' $(TILE_BUILD)/global_route.log
	@grep -A3 -E '^after global route repair' $(TILE_BUILD)/global_route.log

# detailed route; then the timing ECO on the extracted wires, fillers, final database,
# netlist and parasitics. The ECO aims its setup repair 3 ps above the flow's margin:
# at the flow's margin of 10 ps the first tile with spare cells ended at +8.4 ps at
# sign-off (release 1.2, run 12B), under the +9.2 ps that release 1.2 asks for.
TILE_ECO_SETUP_MARGIN ?= 13

route-tile: global-route-tile
	@$(call stage,route,$(TILE_BUILD),$(TILE_BUILD)/global_route.odb $(TILE_BUILD)/global_route.guide flow/pfe_tile/route.tcl $(TILE_SETUP),$(TILE_BUILD)/route.log) \
	  env $(TILE_ROUTE_ENV) $(call tool_layout,$(TILE_FLOW)/route.tcl)
	@grep -E '^route:' $(TILE_BUILD)/route.log
	@grep -A3 -E '^after detailed route' $(TILE_BUILD)/route.log
	@$(call stage,eco,$(TILE_BUILD),$(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed.spef flow/pfe_tile/eco.tcl $(TILE_SETUP),$(TILE_BUILD)/eco.log) \
	  env $(TILE_ROUTE_ENV) FLOW_ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) $(call tool_layout,$(TILE_FLOW)/eco.tcl)
	@grep -E '^(route|eco):' $(TILE_BUILD)/eco.log
	@grep -A3 -E '^after the timing ECO' $(TILE_BUILD)/eco.log

# The project's own reports: on the placed tile against the placement goal, and on the
# routed tile, where no setup or hold slack may be negative unless the pending list has it
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_REPORT_INPUTS := $(wildcard flow/scripts/*.tcl) flow/pfe_tile/reports.tcl $(TILE_SETUP) $(wildcard signoff/pending)
reports-tile: route-tile
	@mkdir -p $(TILE_REPORTS)
	@$(call stage,reports,$(TILE_BUILD),$(TILE_BUILD)/placed.odb $(TILE_REPORT_INPUTS),$(TILE_BUILD)/reports.log) \
	  env $(TILE_ENV) FLOW_STAGE=placed FLOW_REPORTS=$(TILE_OUT)/reports/placed FLOW_SLACK_GOAL=$(TILE_SLACK_GOAL) \
	  FLOW_HOLD_GOAL= FLOW_PENDING=$(ROOT)/signoff/pending $(call tool_layout,$(TILE_FLOW)/reports.tcl)
	@cat $(TILE_REPORTS)/placed/summary.txt
	@$(call stage,reports_final,$(TILE_BUILD),$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_REPORT_INPUTS),$(TILE_BUILD)/reports_final.log) \
	  env $(TILE_ENV) FLOW_FAST_LIBS="$(FF_LIBS)" FLOW_SPEF=$(TILE_OUT)/final.spef FLOW_STAGE=final \
	  FLOW_REPORTS=$(TILE_OUT)/reports/final FLOW_SLACK_GOAL=0 FLOW_HOLD_GOAL=0 \
	  FLOW_PENDING=$(ROOT)/signoff/pending $(call tool_layout,$(TILE_FLOW)/reports.tcl)
	@cat $(TILE_REPORTS)/final/summary.txt

# Pictures of the placed and the routed tile. The layout tool draws no picture and
# OpenROAD's save_image fails here under an offscreen display (GUI-0078), so KLayout
# draws them from the DEF.
picture-tile: route-tile
	@$(call stage,picture,$(TILE_BUILD),$(TILE_BUILD)/placed.def flow/scripts/picture.py,$(TILE_BUILD)/picture.log) \
	  klayout -zz -r $(ROOT)/flow/scripts/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd def=$(TILE_OUT)/placed.def -rd image=$(TILE_OUT)/placed.png
	@grep '^picture' $(TILE_BUILD)/picture.log
	@$(call stage,picture_final,$(TILE_BUILD),$(TILE_BUILD)/final.def flow/scripts/picture.py,$(TILE_BUILD)/picture_final.log) \
	  klayout -zz -r $(ROOT)/flow/scripts/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd def=$(TILE_OUT)/final.def -rd image=$(TILE_OUT)/final.png
	@grep '^picture' $(TILE_BUILD)/picture_final.log

# Views for the top: LEF abstract and a Liberty model per corner, each corner in a session
# of its own, from the routed database and the parasitics that sign-off extracts
# (views-spef-tile in flow/views_check.mk); with them the netlist, those parasitics and the
# constraints of both modes with the port budgets' reference resolved into figures
# (views-sdc-tile). The abstract is the layout
# tool's, with its shapes grown and merged, opened over the pin access regions that the
# tile's routing kept free; a check of the written LEF fails where an obstruction lies
# within the layer's spacing of a pin's path from the edge.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_INPUTS := $(TILE_BUILD)/final.odb $(TILE_VIEWS)/pfe_tile.spef flow/pfe_tile/views.tcl flow/pfe_tile/pin_access.tcl $(TILE_SETUP)
TILE_VIEW_ENV = $(TILE_ENV) FLOW_STAGE=final FLOW_VIEWS=$(TILE_OUT)/views FLOW_SPEF=$(TILE_OUT)/views/pfe_tile.spef
views-tile: route-tile views-spef-tile views-sdc-tile
	@$(call stage,views_ss,$(TILE_BUILD),$(TILE_VIEW_INPUTS),$(TILE_BUILD)/views_ss.log) \
	  env $(TILE_VIEW_ENV) FLOW_CORNER=ss $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@$(call stage,abstract,$(TILE_BUILD),$(TILE_BUILD)/abstract_merged.lef $(TILE_BUILD)/abstract_exact.lef $(TILE_BUILD)/pin_access_regions.txt flow/scripts/abstract_pin_access.py,$(TILE_BUILD)/abstract.log) \
	  python3 flow/scripts/abstract_pin_access.py $(TILE_BUILD)/abstract_merged.lef $(TILE_BUILD)/abstract_exact.lef \
	  $(TILE_BUILD)/pin_access_regions.txt $(TILE_VIEWS)/pfe_tile.lef
	@grep '^abstract' $(TILE_BUILD)/abstract.log
	@python3 flow/scripts/check_pin_access.py $(TECH_LEF) $(TILE_VIEWS)/pfe_tile.lef > $(TILE_BUILD)/pin_access.log 2>&1 \
	  || { tail -5 $(TILE_BUILD)/pin_access.log; exit 1; }
	@tail -1 $(TILE_BUILD)/pin_access.log
	@$(call stage,views_tt,$(TILE_BUILD),$(TILE_VIEW_INPUTS),$(TILE_BUILD)/views_tt.log) \
	  env $(TILE_VIEW_ENV) FLOW_LIBS="$(TT_LIBS)" FLOW_CORNER=tt $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@$(call stage,views_ff,$(TILE_BUILD),$(TILE_VIEW_INPUTS),$(TILE_BUILD)/views_ff.log) \
	  env $(TILE_VIEW_ENV) FLOW_LIBS="$(FF_LIBS)" FLOW_CORNER=ff $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@cp $(TILE_BUILD)/final.v $(TILE_VIEWS)/
	@rm -f $(TILE_VIEWS)/final.spef
	@ls $(TILE_VIEWS)

# GDS of the routed tile, with the kit's cell layouts
TILE_GDS_LIBS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
gds-tile: route-tile
	@$(call stage,gds,$(TILE_BUILD),$(TILE_BUILD)/final.def flow/scripts/stream_gds.py,$(TILE_BUILD)/gds.log) \
	  $(PIN) klayout -zz -r $(ROOT)/flow/scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(TILE_GDS_LIBS)" \
	  -rd def=$(TILE_OUT)/final.def -rd top=pfe_tile -rd out=$(TILE_OUT)/final.gds
	@grep '^stream' $(TILE_BUILD)/gds.log
	@mkdir -p $(TILE_VIEWS)
	@cp $(TILE_BUILD)/final.gds $(TILE_VIEWS)/pfe_tile.gds

# sign-off's early checks on the placed DEF
early-tile: place-tile
	$(SIGNOFF) run $(TILE_CONFIG) --early $(TILE_BUILD)/placed.def --out $(TILE_BUILD)/signoff-early

# Equivalence in two steps: the synthesized netlist with the RTL, from a reset of 8
# cycles, and the routed netlist (scan flops and chains, clock tree, repair and hold
# buffers) with the synthesized one, register by register with scan_en held at 0. The
# scan outputs are left out of the second step: synthesis ties them low. So are the
# free spare cells, which the synthesized netlist lacks and scan_en at 0 leaves unread.
TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
equiv-tile: route-tile
	@rm -rf $(TILE_EQUIVALENCE) $(TILE_EQUIVALENCE)_final
	@mkdir -p $(TILE_EQUIVALENCE)/in $(TILE_EQUIVALENCE)_final/in
	@cp $(TILE_BUILD)/ref.v $(TILE_BUILD)/ref.v.boxes $(TILE_BUILD)/synth.v $(TILE_EQUIVALENCE)/in/
	@cp -r $(TILE_BUILD)/stages $(TILE_EQUIVALENCE)/in/stages
	@$(call tool_equivalence,$(realpath $(TILE_BUILD))/equivalence,pfe_tile,'clk',rst_n,$(SYNTH_LIBS),equivalence_job.yaml)
	@tail -1 $(TILE_EQUIVALENCE)/equivalence.log
	@python3 flow/scripts/drop_output.py $(TILE_BUILD)/synth.v $(TILE_EQUIVALENCE)_final/in/golden.v pfe_tile scan_out
	@python3 flow/scripts/drop_spares.py $(TILE_BUILD)/final.v $(TILE_EQUIVALENCE)_final/final_free.v
	@python3 flow/scripts/drop_output.py $(TILE_EQUIVALENCE)_final/final_free.v $(TILE_EQUIVALENCE)_final/in/candidate.v pfe_tile scan_out
	@$(call tool_equivalence,$(realpath $(TILE_BUILD))/equivalence_final,pfe_tile,'clk',rst_n,$(SS_LIBS),equivalence_netlist_job.yaml)
	@tail -1 $(TILE_EQUIVALENCE)_final/equivalence.log

# Scan flush of the routed netlist: every chain shifts a random pattern in shift mode,
# checked at scan_out with the chain lengths of the stitch. The same run on a copy with
# one chain cut (the first flop of chain 3 with SI tied low) must fail.
TILE_SCAN := $(TILE_BUILD)/scan_test
TILE_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
scan-test-tile: route-tile
	@rm -rf $(TILE_SCAN)
	@mkdir -p $(TILE_SCAN)
	@for flavour in L SL; do cat $(TILE_CELL_MODELS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(TILE_SCAN)/cells_$$flavour.v; done
	@cat $(TILE_CELL_MODELS) > $(TILE_SCAN)/cells_R.v
	@awk '!/^#/ { printf "+length%d=%d ", $$1, $$2 }' $(TILE_BUILD)/scan_chains.txt > $(TILE_SCAN)/lengths.txt
	@python3 tests/scan/break_chain.py $(TILE_BUILD)/final.v $(TILE_SCAN)/broken.v \
	  "$$(awk '$$1 == 3 { print $$3 }' $(TILE_BUILD)/scan_chains.txt)" > $(TILE_SCAN)/break.log
	@$(call tool_gate_sim,scan_flush_tb,tests/scan/scan_flush_tb.sv $(TILE_BUILD)/final.v \
	  $(TILE_SCAN)/cells_L.v $(TILE_SCAN)/cells_SL.v $(TILE_SCAN)/cells_R.v $$(cat $(TILE_SCAN)/lengths.txt) +seed=1) \
	  > $(TILE_SCAN)/flush.log 2>&1 || { tail -20 $(TILE_SCAN)/flush.log; exit 1; }
	@grep -q '^SCAN FLUSH PASS' $(TILE_SCAN)/flush.log || { tail -20 $(TILE_SCAN)/flush.log; exit 1; }
	@grep '^scan flush' $(TILE_SCAN)/flush.log
	@if $(call tool_gate_sim,scan_flush_tb,tests/scan/scan_flush_tb.sv $(TILE_SCAN)/broken.v \
	  $(TILE_SCAN)/cells_L.v $(TILE_SCAN)/cells_SL.v $(TILE_SCAN)/cells_R.v $$(cat $(TILE_SCAN)/lengths.txt) +seed=1) \
	  > $(TILE_SCAN)/broken.log 2>&1; then echo "scan flush: the cut chain passed"; exit 1; fi
	@grep -q '^SCAN FLUSH FAIL' $(TILE_SCAN)/broken.log || { tail -20 $(TILE_SCAN)/broken.log; exit 1; }
	@echo "cut chain: $$(cat $(TILE_SCAN)/break.log | cut -d: -f2-), $$(grep '^scan flush' $(TILE_SCAN)/broken.log)"

# The whole sign-off of the routed tile, after the project's own checks; the read-back of
# the views compares its port slacks with this run's and follows it, as does the
# four-state reset check of the final netlist. It takes 15 to
# 40 minutes and most of the machine's memory, so it is not part of ci-tile. The frozen
# check starts from release 1.1's placed tile, rebuilt from its commit (flow/release.mk).
# TILE_SIGNOFF_FLAGS=--record renews the tile's row of runs/signoff.csv.
TILE_SIGNOFF_FLAGS ?=
signoff-tile: gds-tile reports-tile views-tile scan-test-tile equiv-tile spares-report-tile placement-release-1.1
	$(PIN) $(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS) $(TILE_SIGNOFF_FLAGS) --out $(TILE_BUILD)/signoff
	@$(MAKE) --no-print-directory views-check-tile reset-check-tile

# The tile's flow at full size through detailed routing and its checks. It fails on a
# router marker or wiring fault (route-tile), on negative setup or hold slack of the
# routed tile that the pending list does not hold (reports-tile), and on a broken chain.
ci-tile: reports-tile picture-tile views-tile gds-tile early-tile equiv-tile scan-test-tile \
  spares-report-tile spares-report-test

clean-tile:
	rm -rf $(TILE_BUILD)
