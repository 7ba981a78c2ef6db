# The top's command lines beside tools.mk: its equivalence reference and job.

# Equivalence of a netlist of the top with its reference. The tiles and SRAMs are library
# cells compared at their pins, and scan_en is held at 0. Both clocks are listed, so the
# pulse guard is off and the crossings are left to sign-off's crossing check. The
# reference has an x (a read of A_IJ past its tenth entry, which the RTL leaves open),
# so an x of the reference may take any value.
# eqcheck refuses a path through a symbolic link, so the job runs in the real folder.
# $(call tool_top_equivalence,FOLDER,NETLIST,REFERENCE)
define tool_top_equivalence
	folder=$$(realpath $(1)) && mkdir -p $$folder/equivalence/in && \
	cp $(3) $$folder/equivalence/in/ref.v && cp $(3).boxes $$folder/equivalence/in/ref.v.boxes && \
	cp $(2) $$folder/equivalence/in/netlist.v && \
	rm -rf $$folder/equivalence/in/stages && cp -r $$folder/synth/stages $$folder/equivalence/in/stages && \
	for lib in $(TOP_EQUIVALENCE_LIBS); do case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $$folder/equivalence/in/$$(basename $$lib .gz); done && \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pfe_top'"; \
	  echo "verilog_design2_top: 'pfe_top'"; \
	  echo "liberty_files: [$$(for lib in $(TOP_EQUIVALENCE_LIBS); do printf "'in/%s', " $$(basename $$lib .gz); done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(TOP_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	} > $$folder/equivalence/job.yaml && \
	cd $$folder/equivalence && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $$folder/equivalence/eqcheck.log; exit $$status
endef

# Reference of the top's RTL without the scan outputs, for a netlist whose chains are
# stitched. The tiles and SRAMs are library cells.
# $(call tool_top_reference,OUTPUT)
tool_top_reference = $(PIN) gatesyn ref --top pfe_top $(foreach lib,$(TOP_EQUIVALENCE_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(TOP_RTL)
