# Scan flush of the routed top with its eight tiles. Included by the top-level Makefile
# after flow/pfe_top.mk, whose TOP_STAGES and TOP_TILE_VIEWS name the two netlists.

TOP_SCAN := $(BUILD)/scan_top
TOP_SCAN_OUT := $(ROOT)/$(TOP_SCAN)
TOP_SCAN_TOP_NETLIST = $(TOP_STAGES)/final.v
TOP_SCAN_TILE_NETLIST = $(TOP_TILE_VIEWS)/final.v

# The netlists come from the top's last stage. A frozen copy is tested with
# TOP_SCAN_AFTER= and TOP_STAGES and TOP_TILE_VIEWS set to its folders.
TOP_SCAN_AFTER ?= recover-top

# The simulator runs on its own cores beside the flow.
TOP_SCAN_CPUS ?= 0-2
TOP_SCAN_JOBS ?= 3
TOP_SCAN_PIN = taskset -c $(TOP_SCAN_CPUS)

# chain (scan_out index) that the failing run cuts, behind its last tile
TOP_SCAN_CUT_CHAIN ?= 3

# Cell models: the kit's Verilog for the logic, and flops and clock gates written from
# its Liberty (tests/scan_top/sequential_models.py says why). The kit ships RVT models
# only, so renamed copies stand in for LVT and SLVT; the RVT copy keeps the UDPs.
TOP_SCAN_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
TOP_SCAN_SEQUENTIAL_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib)
TOP_SCAN_SRAM_MODELS := $(ROOT)/tests/models/fakeram_256x128.sv $(ROOT)/tests/models/fakeram_256x64.sv
TOP_SCAN_CELLS := $(addprefix $(TOP_SCAN_OUT)/cells/,kit_R.v kit_L.v kit_SL.v sequential.v)

# The tile is built once as a library, which the top's eight copies and the cut netlist's
# simulation share. Specify blocks are dropped, so every cell switches at once.
TOP_SCAN_SIMULATOR = verilator -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --x-initial unique --build-jobs $(TOP_SCAN_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
TOP_SCAN_TILE_LIBRARY := $(TOP_SCAN_OUT)/tile/pfe_tile.sv $(TOP_SCAN_OUT)/tile/libpfe_tile.a

# $(call top_scan_stage,NAME,INPUTS,COMMAND), pinned outside the command, so that a change
# of cores redoes no stage
top_scan_stage = $(TOP_SCAN_PIN) $(call stage,$(1),$(TOP_SCAN),$(2),$(TOP_SCAN)/logs/$(1).log) $(3)

# $(call top_scan_bench,NAME,NETLIST,FOLDER): the flush bench around one top netlist
top_scan_bench = $(call top_scan_stage,$(1),$(2) $(TOP_SCAN_TILE_LIBRARY) tests/scan_top/scan_flush_top_tb.sv \
  $(TOP_SCAN_SRAM_MODELS) $(TOP_SCAN_CELLS), \
  $(TOP_SCAN_SIMULATOR) --binary --top-module scan_flush_top_tb --Mdir $(3) -o flush \
  $(ROOT)/tests/scan_top/scan_flush_top_tb.sv $(abspath $(2)) $(TOP_SCAN_TILE_LIBRARY) $(TOP_SCAN_SRAM_MODELS) \
  $(TOP_SCAN_CELLS))

# $(call top_scan_flush,FOLDER,LOG)
top_scan_flush = $(TOP_SCAN_PIN) $(1)/flush +verilator+rand+reset+2 +verilator+seed+1 +seed=1 \
  $$(cat $(TOP_SCAN)/chains/plusargs.txt) > $(2) 2>&1

.PHONY: scan-test-top
scan-test-top: $(TOP_SCAN_AFTER)
	@mkdir -p $(TOP_SCAN)/cells $(TOP_SCAN)/logs $(TOP_SCAN)/cut
	@python3 tests/scan_top/sequential_models.py $(TOP_SCAN)/cells/sequential.v $(TOP_SCAN_SEQUENTIAL_LIBS)
	@cat $(TOP_SCAN_KIT_MODELS) > $(TOP_SCAN)/cells/kit.v
	@for flavour in R L SL; do \
	  awk -v keep=$$flavour '/^primitive/ { skip = keep != "R" } !skip { print } /^endprimitive/ { skip = 0 }' $(TOP_SCAN)/cells/kit.v \
	  | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	  | awk 'NR == FNR { drop[$$1] = 1; next } /^module / { name = $$2; sub(/\(.*/, "", name); skip = (name in drop) } !skip { print } /^endmodule/ { skip = 0 }' \
	    $(TOP_SCAN)/cells/sequential.v.cells - > $(TOP_SCAN)/cells/kit_$$flavour.v; done

# chains, lengths and inversions, traced in both netlists
	@$(call top_scan_stage,chains,$(TOP_SCAN_TOP_NETLIST) $(TOP_SCAN_TILE_NETLIST) tests/scan_top/scan_chains.py \
	  $(TOP_SCAN_SRAM_MODELS), \
	  python3 tests/scan_top/scan_chains.py $(TOP_SCAN_TOP_NETLIST) $(TOP_SCAN_TILE_NETLIST) \
	  $(TOP_SCAN_KIT_MODELS) $(TOP_SCAN_SRAM_MODELS) --out $(TOP_SCAN)/chains --break-chain $(TOP_SCAN_CUT_CHAIN))
	@grep '^scan chain' $(TOP_SCAN)/logs/chains.log

# A copy with one chain's SI tied low behind its last tile must fail the trace, and
# the flush with the lengths of the intact netlist.
	@python3 tests/scan/break_chain.py $(TOP_SCAN_TOP_NETLIST) $(TOP_SCAN)/cut/final.v \
	  "$$(cat $(TOP_SCAN)/chains/break.txt)" > $(TOP_SCAN)/logs/cut.log
	@if python3 tests/scan_top/scan_chains.py $(TOP_SCAN)/cut/final.v $(TOP_SCAN_TILE_NETLIST) \
	  $(TOP_SCAN_KIT_MODELS) $(TOP_SCAN_SRAM_MODELS) --out $(TOP_SCAN)/cut/chains > $(TOP_SCAN)/logs/cut_chains.log 2>&1; \
	  then echo "scan chains: the cut netlist passed the trace"; exit 1; fi
	@grep -q '^SCAN CHAINS FAIL' $(TOP_SCAN)/logs/cut_chains.log || { tail -5 $(TOP_SCAN)/logs/cut_chains.log; exit 1; }

# the tile as a library, then both benches around it at once
	@$(call top_scan_stage,tile_library,$(TOP_SCAN_TILE_NETLIST) $(TOP_SCAN_CELLS), \
	  $(TOP_SCAN_SIMULATOR) --cc --build --lib-create pfe_tile --top-module pfe_tile --Mdir $(TOP_SCAN_OUT)/tile \
	  $(abspath $(TOP_SCAN_TILE_NETLIST)) $(TOP_SCAN_CELLS))
	@$(call top_scan_bench,bench,$(TOP_SCAN_TOP_NETLIST),$(TOP_SCAN_OUT)/top) & intact=$$!; \
	  $(call top_scan_bench,cut_bench,$(TOP_SCAN)/cut/final.v,$(TOP_SCAN_OUT)/cut/top) & cut=$$!; \
	  wait $$intact; intact=$$?; wait $$cut; cut=$$?; [ $$intact = 0 ] && [ $$cut = 0 ]

# the flush of every chain, on both netlists at once
	@$(call top_scan_flush,$(TOP_SCAN)/top,$(TOP_SCAN)/logs/flush.log) & intact=$$!; \
	  $(call top_scan_flush,$(TOP_SCAN)/cut/top,$(TOP_SCAN)/logs/cut_flush.log) & cut=$$!; \
	  wait $$cut; wait $$intact || { tail -20 $(TOP_SCAN)/logs/flush.log; exit 1; }
	@grep -q '^SCAN FLUSH PASS' $(TOP_SCAN)/logs/flush.log || { tail -20 $(TOP_SCAN)/logs/flush.log; exit 1; }
	@grep '^scan flush' $(TOP_SCAN)/logs/flush.log
	@grep -q '^SCAN FLUSH FAIL' $(TOP_SCAN)/logs/cut_flush.log || { echo "scan flush: the cut netlist's run did not fail its check"; tail -5 $(TOP_SCAN)/logs/cut_flush.log; exit 1; }
	@echo "cut netlist: $$(sed 's/^break_chain: //' $(TOP_SCAN)/logs/cut.log), $$(grep '^scan chains: ' $(TOP_SCAN)/logs/cut_chains.log | head -1)"
	@grep '^scan flush' $(TOP_SCAN)/logs/cut_flush.log
