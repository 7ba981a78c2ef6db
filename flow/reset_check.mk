# Four-state reset check of the final netlists (benches in tests/reset_x). Every flop and
# SRAM output starts unknown, each reset is held low for its minimum length, and a run
# fails if a control output is unknown afterwards or off its reset value during the
# reset. A copy of each netlist with one flop's reset cut must fail, and so must the
# top's power-up with rst_n released before its power-up minimum.
# Included by the top-level Makefile after flow/pfe_tile.mk and flow/pfe_top.mk.

RESET_CHECK := $(BUILD)/reset_x
RESET_CHECK_TILE := $(RESET_CHECK)/tile
RESET_CHECK_TOP := $(RESET_CHECK)/top

# The netlists are read where each level's last stage writes them. A frozen copy is
# checked with RESET_CHECK_TILE_AFTER= or RESET_CHECK_TOP_AFTER= and the netlist
# variables set to its files.
RESET_CHECK_TILE_AFTER ?= route-tile
RESET_CHECK_TOP_AFTER ?= recover-top
RESET_CHECK_TILE_NETLIST ?= $(TILE_BUILD)/final.v
RESET_CHECK_TOP_NETLIST ?= $(TOP_STAGES)/final.v
RESET_CHECK_TOP_TILE_NETLIST ?= $(TOP_TILE_VIEWS)/final.v

# The kit's cell models come in RVT only, so renamed copies stand in for LVT and SLVT.
RESET_CHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
RESET_CHECK_SRAM_MODELS := tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv

# $(call reset_check_cells,FOLDER)
reset_check_cells = cat $(RESET_CHECK_KIT_MODELS) > $(1)/cells_R.v && \
  for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(1)/cells_R.v > $(1)/cells_$$flavour.v; done

# seconds that one run may take before it counts as failed
RESET_CHECK_TIME_LIMIT ?= 300

# $(call reset_check_case,BENCH,FOLDER,NAME,FILES AND PLUSARGS): one run, whose result
# line goes to FOLDER/results.txt with the first error of a failing run
reset_check_case = if timeout $(RESET_CHECK_TIME_LIMIT) $(call tool_gate_sim,$(1),$(4)) > $(2)/$(3).log 2>&1 \
  && grep -q '^RESET CHECK PASS' $(2)/$(3).log; \
  then echo "$(3) pass: $$(grep -h '^reset check: [a-z]*,' $(2)/$(3).log)"; \
  else echo "$(3) FAIL: $$(grep -h '^reset check: [a-z]*,' $(2)/$(3).log || tail -1 $(2)/$(3).log)"; \
  grep -m1 -E '^[0-9.]+ ns: ' $(2)/$(3).log | sed 's/^ */  first error at /'; fi >> $(2)/results.txt

# $(call reset_check_must_fail,BENCH,FOLDER,NAME,FILES AND PLUSARGS,PATTERN): a run
# that must end on the bench's own verdict of failure, with PATTERN among its errors
reset_check_must_fail = if timeout $(RESET_CHECK_TIME_LIMIT) $(call tool_gate_sim,$(1),$(4)) > $(2)/$(3).log 2>&1; \
  then echo "$(3) FAIL: it passed the check"; \
  elif grep -q '^RESET CHECK FAIL' $(2)/$(3).log && grep -q -E '$(5)' $(2)/$(3).log; \
  then echo "$(3) failed as it must: $$(grep -h '^reset check: [a-z]*,' $(2)/$(3).log)"; \
  grep -m1 -E '^[0-9.]+ ns: ' $(2)/$(3).log | sed 's/^ */  first error at /'; \
  else echo "$(3) FAIL: the run ended without the bench's verdict or without '$(5)': $$(tail -1 $(2)/$(3).log)"; \
  fi >> $(2)/results.txt

# $(call reset_check_verdict,FOLDER,LEVEL,START)
reset_check_verdict = cat $(1)/results.txt; \
  echo "reset check $(2): $$(grep -c -E '^[^ ]+ (pass|FAIL|failed)' $(1)/results.txt) runs in $$(( $$(date +%s) - $(3) )) s"; \
  ! grep -q -E '^[^ ]+ FAIL' $(1)/results.txt

.PHONY: reset-check-tile reset-check-top

# Tile: rst_n from the unknown start at the tile's own minimum, with idle inputs, and
# with records offered during the reset and a candidate and a flush after it.
RESET_CHECK_TILE_CUT ?= rt_valid
RESET_CHECK_TILE_CUT_CASE ?=
RESET_CHECK_TILE_FILES = tests/reset_x/reset_x_tile_tb.sv $(addprefix $(RESET_CHECK_TILE)/cells_,L.v SL.v R.v)

reset-check-tile: $(RESET_CHECK_TILE_AFTER)
	@rm -rf $(RESET_CHECK_TILE)
	@mkdir -p $(RESET_CHECK_TILE)
	@$(call reset_check_cells,$(RESET_CHECK_TILE))
	@python3 tests/reset_x/cut_reset.py $(RESET_CHECK_TILE_NETLIST) $(RESET_CHECK_TILE)/cut.v \
	  $(RESET_CHECK_TILE_CUT) reset_n > $(RESET_CHECK_TILE)/cut_reset.log
	@start=$$(date +%s); \
	  $(call reset_check_case,reset_x_tile_tb,$(RESET_CHECK_TILE),idle,$(RESET_CHECK_TILE_NETLIST) $(RESET_CHECK_TILE_FILES)); \
	  $(call reset_check_case,reset_x_tile_tb,$(RESET_CHECK_TILE),traffic,$(RESET_CHECK_TILE_NETLIST) \
	    $(RESET_CHECK_TILE_FILES) +traffic); \
	  $(call reset_check_must_fail,reset_x_tile_tb,$(RESET_CHECK_TILE),cut,$(RESET_CHECK_TILE)/cut.v \
	    $(RESET_CHECK_TILE_FILES) $(RESET_CHECK_TILE_CUT_CASE),RESET CHECK FAIL); \
	  sed 's/^cut_reset: /  cut: /' $(RESET_CHECK_TILE)/cut_reset.log >> $(RESET_CHECK_TILE)/results.txt; \
	  $(call reset_check_verdict,$(RESET_CHECK_TILE),tile,$$start)

# Top: each case names the resets applied from the unknown start (+first) and once more
# later from the state that they left (+then). Both together, the power-up, run at
# cfg_clk phases across its period. rst_n alone is run only after a first reset: from the
# unknown start it is no power-up that the specification allows (the bench says why).
RESET_CHECK_TOP_PHASES := 0.2 1.1 2.0 2.2 2.4 2.6 2.8 3.0 4.0 4.9
RESET_CHECK_TOP_CASES := $(addprefix power_up_,$(RESET_CHECK_TOP_PHASES)) cfg_rst_n cfg_rst_n_then_rst_n \
  both_then_rst_n both_then_cfg_rst_n
$(foreach phase,$(RESET_CHECK_TOP_PHASES),$(eval reset_check_top_power_up_$(phase) := +first=both +cfg_phase=$(phase)))
reset_check_top_cfg_rst_n := +first=cfg_rst_n
reset_check_top_cfg_rst_n_then_rst_n := +first=cfg_rst_n +then=rst_n
reset_check_top_both_then_rst_n := +first=both +then=rst_n
reset_check_top_both_then_cfg_rst_n := +first=both +then=cfg_rst_n

# Runs that must fail. Below the power-up minimum (rst_n released after its own 8 cycles
# with a late cfg_clk edge), the clk side of the register handshake is still unknown when
# the clk domain leaves reset, and ie_in_ready becomes unknown. The cut copy's cfg_ack
# flop holds its unknown value.
reset_check_top_below_power_up_minimum := +first=both +cfg_phase=4.9 +short_rst_n
RESET_CHECK_TOP_CUT ?= cfg_ack
RESET_CHECK_TOP_CUT_RESET ?= u_reset_sync.u_cfg_rst_sync.stage2
RESET_CHECK_TOP_FILES = tests/reset_x/reset_x_top_tb.sv $(RESET_CHECK_TOP_TILE_NETLIST) $(RESET_CHECK_SRAM_MODELS) \
  $(addprefix $(RESET_CHECK_TOP)/cells_,L.v SL.v R.v)

reset-check-top: $(RESET_CHECK_TOP_AFTER)
	@rm -rf $(RESET_CHECK_TOP)
	@mkdir -p $(RESET_CHECK_TOP)
	@$(call reset_check_cells,$(RESET_CHECK_TOP))
	@python3 tests/reset_x/cut_reset.py $(RESET_CHECK_TOP_NETLIST) $(RESET_CHECK_TOP)/cut.v \
	  $(RESET_CHECK_TOP_CUT) $(RESET_CHECK_TOP_CUT_RESET) > $(RESET_CHECK_TOP)/cut_reset.log
	@start=$$(date +%s); \
	  $(foreach name,$(RESET_CHECK_TOP_CASES),$(call reset_check_case,reset_x_top_tb,$(RESET_CHECK_TOP),$(name), \
	    $(RESET_CHECK_TOP_NETLIST) $(RESET_CHECK_TOP_FILES) $(reset_check_top_$(name)));) \
	  $(call reset_check_must_fail,reset_x_top_tb,$(RESET_CHECK_TOP),below_power_up_minimum, \
	    $(RESET_CHECK_TOP_NETLIST) $(RESET_CHECK_TOP_FILES) $(reset_check_top_below_power_up_minimum),unknown ie_in_ready); \
	  $(call reset_check_must_fail,reset_x_top_tb,$(RESET_CHECK_TOP),cut,$(RESET_CHECK_TOP)/cut.v $(RESET_CHECK_TOP_FILES) \
	    $(reset_check_top_power_up_0.2),RESET CHECK FAIL); \
	  sed 's/^cut_reset: /  cut: /' $(RESET_CHECK_TOP)/cut_reset.log >> $(RESET_CHECK_TOP)/results.txt; \
	  $(call reset_check_verdict,$(RESET_CHECK_TOP),top,$$start)
