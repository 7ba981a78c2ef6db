# Hand-off views of both levels: the parasitics that sign-off reads, the constraints that
# ship with the views, and a read-back of the views against the level's sign-off.
# Included by the top-level Makefile after flow/pfe_tile.mk, flow/pfe_top.mk and
# flow/pfe_top_views.mk, whose folders and variables it uses.
#
#   views-spef-LEVEL   parasitics of the final layout by the kit's extraction rules in
#                      openroad, as sign-off extracts them (flow/scripts/extract_spef.tcl)
#   views-sdc-LEVEL    the clock arrivals measured at each corner on those parasitics, and
#                      the constraints of each mode with the port budgets' reference
#                      resolved into them (flow/scripts/ship_sdc.tcl)
#   views-check-LEVEL  each mode and corner read back from the views alone in a fresh
#                      timing session (flow/scripts/views_check.tcl); needs the level's
#                      whole sign-off run of the same layout

VIEWS_CHECK_CPUS ?= 0
VIEWS_CHECK_THREADS ?= 1
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
EXTRACT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACT_RC := $(PLATFORM_DIR)/setRC.tcl
comma := ,

# The kit's clock gates carry a condition on their clock arc (ENA, or SE with ENA low),
# under which OpenSTA passes no edge where SE is held at 1, as in scan shift, and every
# register behind a gate goes untimed. The measurement and the read-back use run-time
# copies of the kit's sequential Liberty without that condition on the timing arcs, as
# sign-off does; an integrator who times the shift mode in OpenSTA needs the same.
VIEWS_LIBERTY ?= $(BUILD)/views_liberty
views_timed_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_LIBERTY)/$(notdir $(lib)),$(lib)))
VIEWS_CELL_LIBS_ss := $(call views_timed_libs,$(SS_LIBS))
VIEWS_CELL_LIBS_tt := $(call views_timed_libs,$(TT_LIBS))
VIEWS_CELL_LIBS_ff := $(call views_timed_libs,$(FF_LIBS))
VIEWS_LIBERTY_COPIES := $(filter $(VIEWS_LIBERTY)/%,$(VIEWS_CELL_LIBS_ss) $(VIEWS_CELL_LIBS_tt) $(VIEWS_CELL_LIBS_ff))

$(VIEWS_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(VIEWS_LIBERTY)
	@awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ { sub(/when.*/, ""); } \
	  { print; if ($$0 !~ /^ *$$/) previous = $$0 }' $< > $@.new
	@if cmp -s $< $@.new; then echo "$@: no clock gate condition found in $<"; exit 1; fi
	@mv $@.new $@

# The layout that the views come from, named in the shipped constraints. A run's name may
# be added, e.g. make views-sdc-top VIEWS_TOP_RUN="run T".
VIEWS_TILE_RUN ?=
VIEWS_TOP_RUN ?=

# the targets that write each level's final DEF, netlist and parasitics, and the sign-off
# runs that the read-back compares with (a run with --only must include slack)
VIEWS_TILE_AFTER ?= route-tile
VIEWS_TOP_AFTER ?= eco-top
VIEWS_TILE_SIGNOFF ?= $(TILE_BUILD)/signoff
VIEWS_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff

.PHONY: views-spef-tile views-sdc-tile views-check-tile views-spef-top views-sdc-top views-check-top
VIEWS_CHECK_TARGETS := views-spef-tile views-sdc-tile views-check-tile views-spef-top views-sdc-top views-check-top
$(VIEWS_CHECK_TARGETS): private THREADS := $(VIEWS_CHECK_THREADS)
$(VIEWS_CHECK_TARGETS): private PIN := taskset -c $(VIEWS_CHECK_CPUS)

# $(call views_extract,LEFS,DEF,SPEF)
views_extract = env EXTRACT_LEFS="$(strip $(1))" EXTRACT_DEF=$(strip $(2)) EXTRACT_RULES=$(EXTRACT_RULES) \
  EXTRACT_RC=$(EXTRACT_RC) EXTRACT_SPEF=$(strip $(3)) $(PIN) openroad -exit -no_splash -no_init -threads $(THREADS) flow/scripts/extract_spef.tcl

# $(call views_measure,LEFS,LIBS,NETLIST,TOP,SPEF,SDC,CORNER,FIGURES)
views_measure = env SHIP_LEFS="$(strip $(1))" SHIP_LIBS="$(strip $(2))" SHIP_NETLIST=$(strip $(3)) \
  SHIP_TOP=$(strip $(4)) SHIP_SPEF=$(strip $(5)) SHIP_SDC=$(strip $(6)) SHIP_CORNER=$(strip $(7)) \
  SHIP_FIGURES=$(strip $(8)) $(PIN) openroad -exit -no_splash -no_init -threads $(THREADS) flow/scripts/ship_sdc.tcl

# $(call views_ship,SDC_IN,SDC_OUT,FIGURES,LAYOUT)
views_ship = env SHIP_SDC_IN=$(strip $(1)) SHIP_SDC_OUT=$(strip $(2)) SHIP_FIGURES="$(strip $(3))" \
  SHIP_LAYOUT="$(strip $(4))" tclsh flow/scripts/ship_sdc.tcl

# $(call views_read_back,TOP,LIBS,NETLIST,SPEF,SDC,MODE,CORNER,SIGNOFF,DEF,REPORT)
views_read_back = env CHECK_TOP=$(strip $(1)) CHECK_LIBS="$(strip $(2))" CHECK_NETLIST=$(strip $(3)) \
  CHECK_SPEF=$(strip $(4)) CHECK_SDC=$(strip $(5)) CHECK_MODE=$(strip $(6)) CHECK_CORNER=$(strip $(7)) \
  CHECK_SIGNOFF=$(strip $(8)) CHECK_DEF=$(strip $(9)) CHECK_REPORT=$(strip $(10)) \
  $(PIN) sta -no_init -no_splash -threads $(THREADS) -exit flow/scripts/views_check.tcl

# the first eight hex digits of a file's sha256, for the shipped constraints' comment
views_digest = $$(sha256sum < $(1) | cut -c1-8)

# pfe_tile
VIEWS_TILE_DEF := $(TILE_BUILD)/final.def
VIEWS_TILE_NETLIST := $(TILE_BUILD)/final.v
VIEWS_TILE_SPEF := $(TILE_VIEWS)/pfe_tile.spef
VIEWS_TILE_LEFS := $(TECH_LEF) $(CELL_LEFS)
VIEWS_TILE_FIGURES := $(foreach corner,$(VIEWS_CORNERS),$(TILE_BUILD)/views_arrival_$(corner).txt)
views_tile_libs = $(VIEWS_CELL_LIBS_$(1))

views-spef-tile: $(VIEWS_TILE_AFTER)
	@mkdir -p $(TILE_VIEWS)
	@$(call stage,views_spef,$(TILE_BUILD),$(VIEWS_TILE_DEF) flow/scripts/extract_spef.tcl $(EXTRACT_RC),$(TILE_BUILD)/views_spef.log) \
	  $(call views_extract,$(VIEWS_TILE_LEFS),$(VIEWS_TILE_DEF),$(VIEWS_TILE_SPEF))
	@grep '^extract:' $(TILE_BUILD)/views_spef.log

views-sdc-tile: views-spef-tile $(VIEWS_LIBERTY_COPIES)
	@$(foreach corner,$(VIEWS_CORNERS),$(call stage,views_arrival_$(corner),$(TILE_BUILD),$(VIEWS_TILE_NETLIST) \
	  $(VIEWS_TILE_SPEF) constraints/pfe_tile.func.sdc flow/scripts/ship_sdc.tcl,$(TILE_BUILD)/views_arrival_$(corner).log) \
	  $(call views_measure,$(VIEWS_TILE_LEFS),$(call views_tile_libs,$(corner)),$(VIEWS_TILE_NETLIST),pfe_tile, \
	  $(VIEWS_TILE_SPEF),constraints/pfe_tile.func.sdc,$(corner),$(TILE_BUILD)/views_arrival_$(corner).txt) &&) true
	@$(foreach mode,$(VIEWS_MODES),$(call views_ship,constraints/pfe_tile.$(mode).sdc,$(TILE_VIEWS)/pfe_tile.$(mode).sdc, \
	  $(VIEWS_TILE_FIGURES),the final layout of pfe_tile (routed stage$(comma) final.def sha256 \
	  $(call views_digest,$(VIEWS_TILE_DEF))$(if $(VIEWS_TILE_RUN),$(comma) $(VIEWS_TILE_RUN)))) &&) true

# each mode and corner is checked, and the target fails at the end if any failed
views-check-tile: $(VIEWS_LIBERTY_COPIES)
	@mkdir -p $(TILE_BUILD)/views_check
	@status=0; $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  $(call views_read_back,pfe_tile,$(call views_tile_libs,$(corner)),$(TILE_VIEWS)/final.v,$(VIEWS_TILE_SPEF), \
	  $(TILE_VIEWS)/pfe_tile.$(mode).sdc,$(mode),$(corner),$(VIEWS_TILE_SIGNOFF),$(VIEWS_TILE_DEF), \
	  $(TILE_BUILD)/views_check/$(mode)_$(corner).txt) > $(TILE_BUILD)/views_check/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(views check|input_|output_)' $(TILE_BUILD)/views_check/$(mode)_$(corner).log | sed 's/^/$(mode) $(corner): /';)) \
	  exit $$status

# pfe_top, with the tiles and SRAMs by their Liberty views
VIEWS_TOP_DEF := $(TOP_STAGES)/final.def
VIEWS_TOP_NETLIST := $(TOP_STAGES)/final.v
VIEWS_TOP_SPEF := $(TOP_VIEWS)/pfe_top.spef
VIEWS_TOP_LEFS := $(TECH_LEF) $(TOP_LEFS)
VIEWS_TOP_FIGURES := $(foreach corner,$(VIEWS_CORNERS),$(TOP_BUILD)/views_arrival_$(corner).txt)
views_top_libs = $(VIEWS_CELL_LIBS_$(1)) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/pfe_tile_$(1).lib

views-spef-top: $(VIEWS_TOP_AFTER)
	@mkdir -p $(TOP_VIEWS)
	@$(call top_run,views_spef,$(VIEWS_TOP_DEF) $(TILE_LEF) flow/scripts/extract_spef.tcl $(EXTRACT_RC), \
	  $(call views_extract,$(VIEWS_TOP_LEFS),$(VIEWS_TOP_DEF),$(VIEWS_TOP_SPEF)))
	@grep '^extract:' $(TOP_LOGS)/views_spef.log

views-sdc-top: views-spef-top $(VIEWS_LIBERTY_COPIES)
	@$(foreach corner,$(VIEWS_CORNERS),$(call top_run,views_arrival_$(corner),$(VIEWS_TOP_NETLIST) $(VIEWS_TOP_SPEF) \
	  $(call views_top_libs,$(corner)) constraints/pfe_top.func.sdc flow/scripts/ship_sdc.tcl, \
	  $(call views_measure,$(VIEWS_TOP_LEFS),$(call views_top_libs,$(corner)),$(VIEWS_TOP_NETLIST),pfe_top, \
	  $(VIEWS_TOP_SPEF),constraints/pfe_top.func.sdc,$(corner),$(TOP_BUILD)/views_arrival_$(corner).txt)) &&) true
	@$(foreach mode,$(VIEWS_MODES),$(call views_ship,constraints/pfe_top.$(mode).sdc,$(TOP_VIEWS)/pfe_top.$(mode).sdc, \
	  $(VIEWS_TOP_FIGURES),the final layout of pfe_top (ECO stage$(comma) final.def sha256 \
	  $(call views_digest,$(VIEWS_TOP_DEF))$(if $(VIEWS_TOP_RUN),$(comma) $(VIEWS_TOP_RUN)))) &&) true

views-check-top: $(VIEWS_LIBERTY_COPIES)
	@mkdir -p $(TOP_BUILD)/views_check
	@status=0; $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  $(call views_read_back,pfe_top,$(call views_top_libs,$(corner)),$(TOP_VIEWS)/pfe_top.v,$(VIEWS_TOP_SPEF), \
	  $(TOP_VIEWS)/pfe_top.$(mode).sdc,$(mode),$(corner),$(VIEWS_TOP_SIGNOFF),$(VIEWS_TOP_DEF), \
	  $(TOP_BUILD)/views_check/$(mode)_$(corner).txt) > $(TOP_BUILD)/views_check/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(views check|input_|output_)' $(TOP_BUILD)/views_check/$(mode)_$(corner).log | sed 's/^/$(mode) $(corner): /';)) \
	  exit $$status
