# pfe_top: the views handed to chip integration, from the final database and its
# extracted parasitics. Included by the top-level Makefile after flow/pfe_top.mk, whose
# variables and stage runner it uses.
#
# Into $(TOP_VIEWS):
#   pfe_top.lef          LEF abstract, the layout tool's, with its shapes grown and merged
#                        (as the tile's: the abstract with open pins that
#                        flow/scripts/abstract_pin_access.py writes is not used, see the
#                        pending list)
#   pfe_top_ss.lib       Liberty model at each corner, each corner in a session of its own,
#   pfe_top_tt.lib       from the functional constraints without their driving cell; the
#   pfe_top_ff.lib       tiles and SRAMs by their own Liberty of that corner (the SRAMs have
#                        a typical view only), the top's wires by pfe_top.spef
#   pfe_top.v            final netlist
#   pfe_top.spef         parasitics of the final layout as sign-off extracts them
#                        (views-spef-top, flow/views_check.mk)
#   pfe_top.gds          merged GDS (the top, the cells and the tiles; SRAMs as black boxes)
#   pfe_top.func.sdc     constraints of the functional and the scan shift mode, with the
#   pfe_top.shift.sdc    port budgets' reference resolved into figures (views-sdc-top)
# The models' setup and hold arcs hold the constraints' on-chip variation; their
# clock-to-output arcs do not, so a reader applies its own cell derate to them, as the
# top's constraints do for the tile's models. Read so, with the clock at its port, each
# port's setup and hold slack equals that of the top's own timing on its extraction.
# make -j3 views-top writes the three corners side by side.

TOP_VIEWS ?= $(TOP_BUILD)/views
# the target that writes $(TOP_STAGES)/final.odb, final.v and final.spef, and the one
# that writes the merged GDS
TOP_VIEWS_AFTER ?= recover-top
TOP_VIEWS_GDS_AFTER ?= gds-top
# the two abstracts from which the LEF view is made
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_VIEWS_THREADS ?= $(TOP_THREADS)
TOP_VIEWS_CPUS ?= $(TOP_CPUS)

# Liberty of each corner: cells, SRAMs (typical only), tiles
TOP_VIEW_LIBS_ss := $(SS_LIBS) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/pfe_tile_ss.lib
TOP_VIEW_LIBS_tt := $(TT_LIBS) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/pfe_tile_tt.lib
TOP_VIEW_LIBS_ff := $(FF_LIBS) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/pfe_tile_ff.lib

TOP_VIEW_INPUTS = $(TOP_STAGES)/final.odb $(TOP_VIEWS)/pfe_top.spef flow/pfe_top/views.tcl \
  flow/pfe_top/read.tcl $(TOP_FUNC_SDC)

.PHONY: views-top views-top-ss views-top-tt views-top-ff views-top-abstract
TOP_VIEW_TARGETS := views-top views-top-ss views-top-tt views-top-ff views-top-abstract
$(TOP_VIEW_TARGETS): private THREADS := $(TOP_VIEWS_THREADS)
$(TOP_VIEW_TARGETS): private PIN := taskset -c $(TOP_VIEWS_CPUS)

# one corner's session: $(call top_view_corner,CORNER)
top_view_corner = $(call top_run,views_$(1),$(TOP_VIEW_INPUTS) $(TOP_VIEW_LIBS_$(1)), \
  env $(top_session) TOP_THREADS=$(TOP_VIEWS_THREADS) TOP_LIBS="$(TOP_VIEW_LIBS_$(1))" \
  TOP_INPUT=$(TOP_STAGES)/final.odb TOP_SPEF=$(TOP_VIEWS)/pfe_top.spef TOP_CORNER=$(1) \
  TOP_VIEWS=$(TOP_VIEWS) TOP_ABSTRACT=$(TOP_ABSTRACT) $(call tool_layout,flow/pfe_top/views.tcl))

views-top-ss: $(TOP_VIEWS_AFTER) views-spef-top
	@$(call top_view_corner,ss)
	@grep -E '^views:' $(TOP_LOGS)/views_ss.log

views-top-tt: $(TOP_VIEWS_AFTER) views-spef-top
	@$(call top_view_corner,tt)
	@grep -E '^views:' $(TOP_LOGS)/views_tt.log

views-top-ff: $(TOP_VIEWS_AFTER) views-spef-top
	@$(call top_view_corner,ff)
	@grep -E '^views:' $(TOP_LOGS)/views_ff.log

# the abstract, written by the slow corner's session
views-top-abstract: views-top-ss
	@cp $(TOP_ABSTRACT)/abstract_merged.lef $(TOP_VIEWS)/pfe_top.lef
	@echo "abstract: $(TOP_VIEWS)/pfe_top.lef"

# One line on each view, and a failure where a view is empty or the views disagree:
# the netlist's port bits, the LEF's signal pins and each model's pins must be the same
# number, each model needs a clock, setup, hold and clock-to-output arcs, and no view
# may be missing or empty.
# views-top-summary reads $(TOP_VIEWS) as it stands.
top_netlist_bits = awk '/^module pfe_top /{ inside = 1 } \
  inside && /^ *(input|output|inout) / { width = 1; \
    if (match($$0, /\[[0-9]+:[0-9]+\]/)) { split(substr($$0, RSTART + 1, RLENGTH - 2), range, ":"); \
      width = range[1] - range[2]; if (width < 0) width = -width; width++ } \
    bits += width * (gsub(/,/, ",") + 1) } \
  inside && /^endmodule/ { exit } END { print bits + 0 }'
top_lef_pins = awk '/^  PIN / { name = $$2; signal = 1; next } \
  name != "" && /USE (POWER|GROUND)/ { signal = 0 } \
  name != "" && signal && /LAYER/ { layers[$$2] = 1 } \
  name != "" && $$1 == "END" && $$2 == name { if (signal) pins++; else supply = supply " " name; name = "" } \
  END { list = ""; for (layer in layers) list = list " " layer; print pins + 0 "|" list "|" supply }'

# clk's minimum period and its latest insertion delay (at the smallest slew) in a model
top_clock_figures = awk '/^ *pin\("/ { inside = ($$0 ~ /pin\("clk"\)/) } \
  inside && /timing_type/ { type = $$3; sub(/;/, "", type) } \
  inside && /values\(/ && type != "" { value = $$0; sub(/.*values\("/, "", value); sub(/[,"].*/, "", value); \
    figure[type] = value; type = "" } \
  END { printf "clk: minimum period %s ps, insertion delay up to %s ps", figure["minimum_period"], figure["max_clock_tree_path"] }'

TOP_VIEW_FILES := pfe_top.lef pfe_top_ss.lib pfe_top_tt.lib pfe_top_ff.lib pfe_top.v pfe_top.spef \
  pfe_top.gds pfe_top.func.sdc pfe_top.shift.sdc

define top_views_summary
	@views=$(TOP_VIEWS); status=0; \
	for file in $(TOP_VIEW_FILES); do \
	  [ -s $$views/$$file ] || { echo "$$file: FAIL, missing or empty"; status=1; }; done; \
	bits=$$($(top_netlist_bits) $$views/pfe_top.v); \
	echo "pfe_top.v: $$bits port bits, $$(grep -c -E '^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(' $$views/pfe_top.v) instances," \
	  "$$(grep -c -E '^ +pfe_tile ' $$views/pfe_top.v) tiles, $$(grep -c -E '^ +fakeram_' $$views/pfe_top.v) SRAMs"; \
	size=$$(grep -m1 -E '^ *SIZE ' $$views/pfe_top.lef | sed -E 's/^ *SIZE +//; s/ *;$$//'); \
	lef=$$($(top_lef_pins) $$views/pfe_top.lef); pins=$${lef%%|*}; rest=$${lef#*|}; \
	echo "pfe_top.lef: $${size:-no size} um, $$pins signal pins on$${rest%%|*}, supply pins$${rest#*|}"; \
	if [ -z "$$size" ] || [ "$$pins" != "$$bits" ]; then echo "pfe_top.lef: FAIL, size missing or pins not the netlist's $$bits"; status=1; fi; \
	for corner in ss tt ff; do lib=$$views/pfe_top_$$corner.lib; \
	  count() { grep -c -E "$$1" $$lib; }; \
	  lib_pins=$$(count '^ *pin *\('); clocks=$$(count 'clock *: *true'); setup=$$(count 'timing_type *: *setup_rising'); \
	  hold=$$(count 'timing_type *: *hold_rising'); outputs=$$(count 'timing_type *: *rising_edge'); \
	  clock=$$($(top_clock_figures) $$lib); \
	  echo "pfe_top_$$corner.lib: $$lib_pins pins, $$clocks clocks, $$setup setup, $$hold hold and $$outputs clock-to-output arcs; $$clock"; \
	  if [ "$$lib_pins" != "$$bits" ] || [ "$$clocks" = 0 ] || [ "$$setup" = 0 ] || [ "$$hold" = 0 ] || [ "$$outputs" = 0 ]; then \
	    echo "pfe_top_$$corner.lib: FAIL, pins not the netlist's $$bits, or no clock or arcs"; status=1; fi; \
	done; \
	echo "pfe_top.spef: $$(grep -c '^\*D_NET' $$views/pfe_top.spef) nets"; \
	echo "pfe_top.gds: $$(du -mL $$views/pfe_top.gds | cut -f1) MB"; \
	for mode in func shift; do echo "pfe_top.$$mode.sdc: $$(grep -c create_clock $$views/pfe_top.$$mode.sdc) clocks"; done; \
	exit $$status
endef

views-top: views-top-abstract views-top-ss views-top-tt views-top-ff views-sdc-top $(TOP_VIEWS_GDS_AFTER)
	@cp $(TOP_STAGES)/final.v $(TOP_VIEWS)/pfe_top.v
	@cp $(TOP_GDS) $(TOP_VIEWS)/pfe_top.gds
	$(top_views_summary)

.PHONY: views-top-summary
views-top-summary:
	$(top_views_summary)
