# Metal-only ECO stage of each level, on the released database and its spare cells. A
# change in eco/NAME (rtl.patch, tb.patch) is applied to a copy of the sources under
# build/eco/NAME/sources, resynthesized with the level's settings, reduced to the
# difference over nets of the base layout, put on free spare cells near that logic and
# routed with every other wire held. Outside make signoff and CI.

ECO_BUILD := $(BUILD)/eco
ECO_FLOW := flow/eco
ECO_CPUS ?= 7,8
ECO_PIN := taskset -c $(ECO_CPUS)
ECO_THREADS ?= 2

# the released bases, read and never written
ECO_TILE_BASE ?= $(BUILD)/pfe_tile
ECO_TOP_BASE ?= $(BUILD)/pfe_top

# the changes that qualify the stage, and the one that must not fit
ECO_TILE_CHANGE ?= qualification_tile_duplicate_flush
ECO_TILE_TOO_LARGE ?= qualification_tile_too_large
ECO_TOP_CHANGE ?= qualification_top_step_link_lost

# Spare cells reach: a patch gate goes only on a spare within this distance (um) of
# the base cells that it connects to
ECO_TILE_REACH := 20
ECO_TOP_REACH := 40

ECO_LIBERTY := $(SS_LIBS)

# $(call eco_sources,CHANGE,OUT,DESIGN_JSON): the patched copy and its design description
eco_sources = rm -rf $(2)/sources && mkdir -p $(2)/sources/tests && \
  cp -r rtl tb $(2)/sources/ && cp -r tests/tile tests/models $(2)/sources/tests/ && \
  for part in rtl tb; do \
    if [ -f eco/$(1)/$$part.patch ]; then patch -s -d $(2)/sources -p1 < eco/$(1)/$$part.patch || exit 1; fi; \
  done && \
  python3 $(ECO_FLOW)/design_json.py $(3) $(2)/sources $(2)/design.json

# The mix of a spare cluster's gates, which the patch is mapped onto
ECO_MIX := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
  AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# run-time copy of the mix's Liberty, outside the repository
ECO_SCRATCH ?= /tmp/elvan-pfe-eco
ECO_LEFS := $(TECH_LEF) $(CELL_LEFS)

# $(call eco_log,STEP,OUT,COMMAND): a step with its log, whose tail shows on failure
eco_log = $(3) > $(2)/$(1).log 2>&1 || { tail -25 $(2)/$(1).log; exit 1; }

# $(call eco_patch,OUT,BASE_FOLDER,REACH,TAG,LAYERS,LEFS,LIBERTY,SDC): the difference, the patch on the mix,
# its fit on the spares and the rewired DEF, a proof of the placed patch's next states,
# routing of the touched nets (up to three attempts, each leaving out the spares at the
# router's markers of the one before), the splice, checks and a first look at setup slack
eco_patch = \
  $(call eco_log,difference,$(1),python3 $(ECO_FLOW)/difference.py $(2)/synth.v $(2)/synth_registers.tsv \
    $(2)/final.v $(1)/synth/synth.v $(1)/synth/synth_registers.tsv scan_en=0 $(1)/patch $(7)) && \
  grep '^difference: [0-9]' $(1)/difference.log && \
  $(call eco_log,patch_synth,$(1),python3 $(ECO_FLOW)/patch_synth.py $(1)/patch/patch_cone.v $(1)/patch \
    $(ECO_SCRATCH)/$(4) "$(ECO_MIX)" $(ECO_LIBERTY)) && \
  tail -1 $(1)/patch_synth.log && \
  for attempt in 1 2 3; do \
    $(call eco_log,fit,$(1),python3 $(ECO_FLOW)/place_patch.py $(2)/final.def $(1)/patch $(3) $(4) $(TECH_LEF) \
      $(1)/layout $(7)) && \
    grep -E '^fit: +[A-Z]|spares used|free spare' $(1)/fit.log | cut -c1-160 && \
    $(call eco_log,prove,$(1),python3 $(ECO_FLOW)/prove_patch.py $(2)/final.v $(2)/synth_registers.tsv \
      $(1)/synth/synth.v $(1)/synth/synth_registers.tsv scan_en=0 $(1)/patch $(1)/layout $(7)) && \
    tail -1 $(1)/prove.log || exit 1; \
    if env ECO_LEFS="$(6)" ECO_SCRATCH_DEF=$(1)/layout/route_scratch.def \
      ECO_ROUTED_DEF=$(1)/layout/route_routed.def ECO_LAYERS=$(5) ECO_REPORTS=$(1)/layout \
      ECO_TOUCHED=$(1)/layout/touched_nets.txt \
      $(call tool_layout,$(ECO_FLOW)/route.tcl) > $(1)/route.log 2>&1; then break; fi; \
    grep '^eco route' $(1)/route.log; \
    if [ $$attempt = 3 ]; then tail -25 $(1)/route.log; exit 1; fi; \
  done && \
  grep '^eco route' $(1)/route.log && \
  $(call eco_log,splice,$(1),python3 $(ECO_FLOW)/splice.py $(2)/final.def $(1)/layout/eco_unrouted.def \
    $(1)/layout/route_routed.def $(1)/layout/touched_nets.txt $(1)/layout/final.def) && \
  cat $(1)/splice.log && \
  $(call eco_log,check,$(1),env ECO_LEFS="$(6)" ECO_DEF=$(1)/layout/final.def ECO_REPORTS=$(1)/layout \
    ECO_NETLIST=$(1)/layout/final.v $(call tool_layout,$(ECO_FLOW)/check.tcl)) && \
  grep '^eco check' $(1)/check.log && \
  $(call eco_log,timing,$(1),env ECO_LEFS="$(6)" ECO_LIBS="$(7)" ECO_DEF=$(1)/layout/final.def ECO_SDC=$(8) \
    ECO_REPORTS=$(1)/layout ECO_ENDPOINTS="$$(cat $(1)/layout/endpoints.txt)" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(call tool_layout,$(ECO_FLOW)/timing.tcl)) && \
  grep '^eco timing' $(1)/timing.log

# $(call eco_gds,OUT,TOP,CELL_GDS)
eco_gds = $(call eco_log,gds,$(1),$(PIN) klayout -zz -r $(ROOT)/flow/scripts/stream_gds.py \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_LEFS)" -rd gds="$(3)" \
  -rd def=$(abspath $(1))/layout/final.def -rd top=$(2) -rd out=$(abspath $(1))/layout/final.gds) && \
  grep '^stream' $(1)/gds.log

.PHONY: metal-eco-tile-sources metal-eco-tile-synth metal-eco-tile metal-eco-tile-too-large metal-eco-tile-test

ECO_TILE_OUT := $(ECO_BUILD)/$(ECO_TILE_CHANGE)
ECO_TARGETS := metal-eco-tile-synth metal-eco-tile metal-eco-tile-test metal-eco-top-synth metal-eco-top metal-eco-top-test
$(ECO_TARGETS): private PIN := $(ECO_PIN)
$(ECO_TARGETS): private THREADS := $(ECO_THREADS)

# the patched copy of the tile's sources
metal-eco-tile-sources:
	@mkdir -p $(ECO_TILE_OUT)
	@$(call eco_sources,$(ECO_TILE_CHANGE),$(ECO_TILE_OUT),designs/pfe_tile.json)

# the base copied and the patched tile resynthesized as synth-tile does
metal-eco-tile-synth: metal-eco-tile-sources
	@test -f $(ECO_TILE_BASE)/final.def || { echo "no base $(ECO_TILE_BASE)/final.def: make route-tile first"; exit 1; }
	@rm -rf $(ECO_TILE_OUT)/base $(ECO_TILE_OUT)/synth $(ECO_TILE_OUT)/patch $(ECO_TILE_OUT)/layout
	@mkdir -p $(ECO_TILE_OUT)/base
	@cp $(ECO_TILE_BASE)/synth.v $(ECO_TILE_BASE)/synth_registers.tsv $(ECO_TILE_BASE)/final.v \
	  $(ECO_TILE_BASE)/final.def $(ECO_TILE_BASE)/files.f $(ECO_TILE_OUT)/base/
	@$(call eco_log,synth,$(ECO_TILE_OUT),env SYNTH_TOP=pfe_tile \
	  SYNTH_FILES="$(addprefix $(ECO_TILE_OUT)/sources/,$(shell cat $(ECO_TILE_BASE)/files.f))" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(TILE_SDC) SYNTH_RESETS=rst_n SYNTH_OUT=$(ECO_TILE_OUT)/synth \
	  THREADS=$(THREADS) $(call tool_synth))
	@grep -E '^cells|^registers|^worst' $(ECO_TILE_OUT)/synth.log

# the tile's ECO layout, from the copied base, and its GDS
metal-eco-tile: metal-eco-tile-synth
	@$(call eco_patch,$(ECO_TILE_OUT),$(ECO_TILE_OUT)/base,$(ECO_TILE_REACH),tile,M2-M6,$(ECO_LEFS),$(ECO_LIBERTY),$(TILE_SDC))
	@$(call eco_gds,$(ECO_TILE_OUT),pfe_tile,$(TILE_GDS_LIBS))

# The stage must refuse a patch that needs more spares than lie near its logic: this
# passes only when the tile's stage fails at the fit check, naming a gate, with nothing
# routed.
ECO_TILE_TOO_LARGE_OUT := $(ECO_BUILD)/$(ECO_TILE_TOO_LARGE)
metal-eco-tile-too-large:
	@mkdir -p $(ECO_BUILD)
	@if $(MAKE) --no-print-directory metal-eco-tile ECO_TILE_CHANGE=$(ECO_TILE_TOO_LARGE) \
	  > $(ECO_BUILD)/$(ECO_TILE_TOO_LARGE).log 2>&1; then \
	  echo "metal-eco-tile-too-large: the stage took a patch that does not fit"; exit 1; fi
	@grep -q '^fit: FAIL patch gate' $(ECO_TILE_TOO_LARGE_OUT)/fit.log || \
	  { echo "metal-eco-tile-too-large: the stage failed elsewhere than at the fit check"; \
	    tail -20 $(ECO_BUILD)/$(ECO_TILE_TOO_LARGE).log; exit 1; }
	@test ! -e $(ECO_TILE_TOO_LARGE_OUT)/layout/route_routed.def
	@grep -E '^difference: [0-9]|^patch synthesis: [0-9]|^fit: +[A-Z]|^fit: FAIL' $(ECO_TILE_TOO_LARGE_OUT)/*.log | sed 's|^[^:]*/||'
	@echo "metal-eco-tile-too-large: the stage failed at the fit check, as it must"

# The change's own test run on the patched tile bench: it must fail on the RTL as
# released and pass on the patched copy (the tile bench's build, as tests/tile/run.sh makes it)
ECO_TILE_TEST ?= flush_repeat
metal-eco-tile-test: metal-eco-tile-sources
	@rm -rf $(ECO_TILE_OUT)/test && mkdir -p $(ECO_TILE_OUT)/test
	@for version in released patched; do \
	  if [ $$version = released ]; then rtl=rtl; else rtl=$(ECO_TILE_OUT)/sources/rtl; fi; \
	  sed -e "s|^rtl/|$$rtl/|" -e "s|^tests/tile/|$(ECO_TILE_OUT)/sources/tests/tile/|" tests/tile/files.f \
	    > $(ECO_TILE_OUT)/test/$$version.f; \
	  $(ECO_PIN) verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module pfe_tile_tb \
	    -Mdir $(ECO_TILE_OUT)/test/$$version -o tile_tb -f $(ECO_TILE_OUT)/test/$$version.f \
	    > $(ECO_TILE_OUT)/test/$$version.build.log 2>&1 || { tail $(ECO_TILE_OUT)/test/$$version.build.log; exit 1; }; \
	  $(ECO_TILE_OUT)/test/$$version/tile_tb +test=$(ECO_TILE_TEST) +seed=7 > $(ECO_TILE_OUT)/test/$$version.log 2>&1; \
	  echo "$$version RTL: $$(grep -m2 -E 'BENCH|Error' $(ECO_TILE_OUT)/test/$$version.log | cut -c1-150 | paste -sd' ')"; \
	done
	@grep -q 'BENCH FAIL' $(ECO_TILE_OUT)/test/released.log || { echo "the test passed on the released RTL"; exit 1; }
	@grep -q '^BENCH PASS' $(ECO_TILE_OUT)/test/patched.log || { echo "the test failed on the patched RTL"; exit 1; }
	@! grep -q 'BENCH FAIL\|Assertion failed' $(ECO_TILE_OUT)/test/patched.log

.PHONY: metal-eco-top-sources metal-eco-top-synth metal-eco-top metal-eco-top-test

ECO_TOP_OUT := $(ECO_BUILD)/$(ECO_TOP_CHANGE)
ECO_TOP_LEFS = $(TECH_LEF) $(TOP_LEFS)
ECO_TOP_LIBERTY = $(ECO_LIBERTY) $(SRAM_LIBS) $(TILE_LIB_SS)

# the patched copy of the top's sources
metal-eco-top-sources:
	@mkdir -p $(ECO_TOP_OUT)
	@$(call eco_sources,$(ECO_TOP_CHANGE),$(ECO_TOP_OUT),design.json)

# the base copied and the patched top resynthesized as synth-top does, against the
# base's tile views
metal-eco-top-synth: metal-eco-top-sources
	@test -f $(ECO_TOP_BASE)/stages/final.def || { echo "no base $(ECO_TOP_BASE)/stages/final.def: make recover-top first"; exit 1; }
	@rm -rf $(ECO_TOP_OUT)/base $(ECO_TOP_OUT)/synth $(ECO_TOP_OUT)/patch $(ECO_TOP_OUT)/layout
	@mkdir -p $(ECO_TOP_OUT)/base
	@cp $(ECO_TOP_BASE)/synth/synth.v $(ECO_TOP_BASE)/synth/synth_registers.tsv $(ECO_TOP_BASE)/stages/final.v \
	  $(ECO_TOP_BASE)/stages/final.def $(ECO_TOP_OUT)/base/
	@$(call eco_log,synth,$(ECO_TOP_OUT),env SYNTH_TOP=pfe_top SYNTH_FILES="$(addprefix $(ECO_TOP_OUT)/sources/,$(TOP_RTL))" \
	  SYNTH_LIBS="$(SYNTH_LIBS) $(SRAM_LIBS) $(TILE_LIB_SS)" SYNTH_LEFS="$(TECH_LEF) $(TOP_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_RESETS="rst_n cfg_rst_n" \
	  SYNTH_OUT=$(ECO_TOP_OUT)/synth THREADS=$(THREADS) $(call tool_synth))
	@grep -E '^cells|^registers|^worst' $(ECO_TOP_OUT)/synth.log

# the top's ECO layout, from the copied base, and its GDS with the tile's and the cells'
metal-eco-top: metal-eco-top-synth
	@$(call eco_patch,$(ECO_TOP_OUT),$(ECO_TOP_OUT)/base,$(ECO_TOP_REACH),top,M2-M7,$(ECO_TOP_LEFS),$(ECO_TOP_LIBERTY),$(TOP_FUNC_SDC))
	@$(call eco_log,gds,$(ECO_TOP_OUT),$(PIN) klayout -zz -r $(ROOT)/flow/pfe_top/merge_gds.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_LEFS)" \
	  -rd gds="$(TOP_CELL_GDS) $(TOP_TILE_VIEWS)/pfe_tile.gds" -rd black_boxes="fakeram_*" \
	  -rd def=$(abspath $(ECO_TOP_OUT))/layout/final.def -rd top=pfe_top -rd out=$(abspath $(ECO_TOP_OUT))/layout/final.gds)
	@grep '^merge' $(ECO_TOP_OUT)/gds.log

# The top change's test run of the patched testbench: it must fail on the RTL as
# released and pass on the patched copy (the design's files, the bench and the models of the clock
# gate and SRAMs, as the testbench's notes build it)
ECO_TOP_TEST ?= reset
metal-eco-top-test: metal-eco-top-sources
	@rm -rf $(ECO_TOP_OUT)/test && mkdir -p $(ECO_TOP_OUT)/test
	@for version in released patched; do \
	  if [ $$version = released ]; then design=design.json; else design=$(ECO_TOP_OUT)/design.json; fi; \
	  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); b = json.load(open(sys.argv[2])); print(' '.join(d['files'] + b['bench']['files']))" \
	    $$design $(ECO_TOP_OUT)/design.json > $(ECO_TOP_OUT)/test/$$version.f; \
	  $(ECO_PIN) verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert --top-module pfe_tb \
	    -Mdir $(ECO_TOP_OUT)/test/$$version -o pfe_tb tests/models/*.sv $$(cat $(ECO_TOP_OUT)/test/$$version.f) \
	    > $(ECO_TOP_OUT)/test/$$version.build.log 2>&1 || { tail $(ECO_TOP_OUT)/test/$$version.build.log; exit 1; }; \
	  $(ECO_TOP_OUT)/test/$$version/pfe_tb +test=$(ECO_TOP_TEST) +period_ns=0.7407 > $(ECO_TOP_OUT)/test/$$version.log 2>&1; \
	  echo "$$version RTL: $$(grep -m2 -E 'BENCH|Error' $(ECO_TOP_OUT)/test/$$version.log | cut -c1-150 | paste -sd' ')"; \
	done
	@grep -q 'BENCH FAIL' $(ECO_TOP_OUT)/test/released.log || { echo "the test passed on the released RTL"; exit 1; }
	@grep -q '^BENCH PASS' $(ECO_TOP_OUT)/test/patched.log || { echo "the test failed on the patched RTL"; exit 1; }
	@! grep -q 'BENCH FAIL\|Assertion failed' $(ECO_TOP_OUT)/test/patched.log

# Whole sign-off of each level's ECO result, by its own configuration, on the cores and
# jobs that a whole run may take. ECO_SIGNOFF_FLAGS=--record renews its rows of
# runs/signoff.csv.
ECO_SIGNOFF_CPUS ?= 0-2,7,8
ECO_SIGNOFF_JOBS ?= 4
ECO_SIGNOFF_FLAGS ?=
.PHONY: metal-eco-signoff-tile metal-eco-signoff-top
metal-eco-signoff-tile:
	taskset -c $(ECO_SIGNOFF_CPUS) $(SIGNOFF) run signoff/pfe_tile_eco.toml -D change=$(ECO_TILE_CHANGE) \
	  -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_TILE_OUT)/signoff

metal-eco-signoff-top:
	taskset -c $(ECO_SIGNOFF_CPUS) $(SIGNOFF) run signoff/pfe_top_eco.toml -D change=$(ECO_TOP_CHANGE) \
	  -D tile_views=$(TOP_TILE_VIEWS) -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_TOP_OUT)/signoff

# The record of each level's ECO: patch cells by type against the spares used, nets
# rerouted, and the frozen figures of its sign-off run
.PHONY: metal-eco-record-tile metal-eco-record-top
metal-eco-record-tile:
	@python3 $(ECO_FLOW)/record.py $(ECO_TILE_OUT) $(ECO_TILE_OUT)/signoff

metal-eco-record-top:
	@python3 $(ECO_FLOW)/record.py $(ECO_TOP_OUT) $(ECO_TOP_OUT)/signoff
