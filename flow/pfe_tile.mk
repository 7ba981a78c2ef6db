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

.PHONY: synth-tile count-tile outline-tile floorplan-tile place-tile reports-tile picture-tile \
        views-tile early-tile equiv-tile ci-tile clean-tile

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
	@$(call stage,floorplan,$(TILE_BUILD),$(TILE_BUILD)/synth.v $(TILE_OUTLINE) flow/pfe_tile/floorplan.tcl $(TILE_SETUP),$(TILE_BUILD)/floorplan.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/floorplan.tcl)
	@$(call stage,scan,$(TILE_BUILD),$(TILE_BUILD)/floorplan.odb flow/pfe_tile/scan_swap.tcl $(TILE_SETUP),$(TILE_BUILD)/scan.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/scan_swap.tcl)
	@grep '^scan swap' $(TILE_BUILD)/scan.log
	@$(call stage,pdn,$(TILE_BUILD),$(TILE_BUILD)/scan.odb flow/pfe_tile/pdn.tcl $(TILE_SETUP),$(TILE_BUILD)/pdn.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/pdn.tcl)

place-tile: floorplan-tile
	@$(call stage,global,$(TILE_BUILD),$(TILE_BUILD)/pdn.odb flow/pfe_tile/place_global.tcl $(TILE_SETUP),$(TILE_BUILD)/global.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/place_global.tcl)
	@$(call stage,placed,$(TILE_BUILD),$(TILE_BUILD)/global.odb flow/pfe_tile/place_detail.tcl $(TILE_SETUP),$(TILE_BUILD)/placed.log) \
	  env $(TILE_ENV) $(call tool_layout,$(TILE_FLOW)/place_detail.tcl)

# the project's own reports on the placed tile
TILE_REPORTS := $(TILE_BUILD)/reports
reports-tile: place-tile
	@mkdir -p $(TILE_REPORTS)
	@$(call stage,reports,$(TILE_BUILD),$(TILE_BUILD)/placed.odb $(wildcard flow/scripts/*.tcl) $(TILE_SETUP) $(wildcard signoff/pending),$(TILE_BUILD)/reports.log) \
	  env $(TILE_ENV) FLOW_STAGE=placed FLOW_REPORTS=$(ROOT)/$(TILE_REPORTS) FLOW_SLACK_GOAL=$(TILE_SLACK_GOAL) \
	  FLOW_PENDING=$(ROOT)/signoff/pending $(call tool_layout,$(TILE_FLOW)/reports.tcl)
	@cat $(TILE_REPORTS)/summary.txt

# Picture of the placed tile. The layout tool draws no picture and OpenROAD's save_image
# fails here under an offscreen display (GUI-0078), so KLayout draws it from the DEF.
picture-tile: place-tile
	@$(call stage,picture,$(TILE_BUILD),$(TILE_BUILD)/placed.def flow/scripts/picture.py,$(TILE_BUILD)/picture.log) \
	  klayout -zz -r $(ROOT)/flow/scripts/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd def=$(TILE_OUT)/placed.def -rd image=$(TILE_OUT)/placed.png
	@grep '^picture' $(TILE_BUILD)/picture.log

# Views for the top: LEF abstract and a Liberty model per corner, each corner in a session
# of its own. Made from the placed database with ideal clocks until the tile is routed.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_STAGE := placed
views-tile: place-tile
	@$(call stage,views_ss,$(TILE_BUILD),$(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/pfe_tile/views.tcl $(TILE_SETUP),$(TILE_BUILD)/views_ss.log) \
	  env $(TILE_ENV) FLOW_STAGE=$(TILE_VIEW_STAGE) FLOW_CORNER=ss FLOW_VIEWS=$(TILE_OUT)/views \
	  $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@$(call stage,views_tt,$(TILE_BUILD),$(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/pfe_tile/views.tcl $(TILE_SETUP),$(TILE_BUILD)/views_tt.log) \
	  env $(TILE_ENV) FLOW_LIBS="$(TT_LIBS)" FLOW_STAGE=$(TILE_VIEW_STAGE) FLOW_CORNER=tt FLOW_VIEWS=$(TILE_OUT)/views \
	  $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@$(call stage,views_ff,$(TILE_BUILD),$(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/pfe_tile/views.tcl $(TILE_SETUP),$(TILE_BUILD)/views_ff.log) \
	  env $(TILE_ENV) FLOW_LIBS="$(FF_LIBS)" FLOW_STAGE=$(TILE_VIEW_STAGE) FLOW_CORNER=ff FLOW_VIEWS=$(TILE_OUT)/views \
	  $(call tool_layout,$(TILE_FLOW)/views.tcl)
	@ls $(TILE_VIEWS)

# sign-off's early checks on the placed DEF
early-tile: place-tile
	$(SIGNOFF) run $(TILE_CONFIG) --early $(TILE_BUILD)/placed.def --out $(TILE_BUILD)/signoff-early

# Equivalence in two steps: the synthesized netlist with the RTL, from a reset of 8
# cycles, and the placed netlist (scan flops, repair) with the synthesized one, register
# by register with scan_en held at 0.
TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
equiv-tile: place-tile
	@rm -rf $(TILE_EQUIVALENCE) $(TILE_EQUIVALENCE)_placed
	@mkdir -p $(TILE_EQUIVALENCE)/in $(TILE_EQUIVALENCE)_placed/in
	@cp $(TILE_BUILD)/ref.v $(TILE_BUILD)/ref.v.boxes $(TILE_BUILD)/synth.v $(TILE_EQUIVALENCE)/in/
	@cp -r $(TILE_BUILD)/stages $(TILE_EQUIVALENCE)/in/stages
	@$(call tool_equivalence,$(realpath $(TILE_BUILD))/equivalence,pfe_tile,'clk',rst_n,$(SYNTH_LIBS),equivalence_job.yaml)
	@tail -1 $(TILE_EQUIVALENCE)/equivalence.log
	@env $(TILE_ENV) FLOW_STAGE=placed $(call tool_layout,$(TILE_FLOW)/netlist.tcl) > $(TILE_BUILD)/netlist.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/netlist.log; exit 1)
	@cp $(TILE_BUILD)/synth.v $(TILE_EQUIVALENCE)_placed/in/golden.v
	@cp $(TILE_BUILD)/placed.v $(TILE_EQUIVALENCE)_placed/in/candidate.v
	@$(call tool_equivalence,$(realpath $(TILE_BUILD))/equivalence_placed,pfe_tile,'clk',rst_n,$(SS_LIBS),equivalence_netlist_job.yaml)
	@tail -1 $(TILE_EQUIVALENCE)_placed/equivalence.log

# the tile's flow at full size as far as it goes, and its checks
ci-tile: reports-tile picture-tile views-tile early-tile equiv-tile

clean-tile:
	rm -rf $(TILE_BUILD)
