# Setup repair of the top by net: each setup-repair cell on the synthesized net that it
# serves, the net's wire, regions and slack before repair, against the repeaters that the
# net's slack and slew limit need (TOP_CAUSE_REPORT, with one row a net in the CSV beside
# it). Included by the top-level Makefile after flow/pfe_top.mk. It reads the final
# database as cells-top does; another layout is read with TOP_CAUSE_INPUT, TOP_CAUSE_SPEF,
# TOP_CAUSE_STAGE_NAME and TOP_CAUSE_STAGE_DEFS.

TOP_CAUSE_INPUT ?= $(TOP_STAGES)/final.odb
TOP_CAUSE_SPEF ?= $(TOP_STAGES)/final.spef
TOP_CAUSE_STAGE_NAME ?= final
TOP_CAUSE_STAGE_DEFS ?= $(foreach stage,$(TOP_STAGE_ORDER),$(stage)=$(TOP_STAGES)/$(stage).def)
TOP_CAUSE_REPORT ?= $(TOP_REPORTS)/repair_cause.txt
TOP_CAUSE_CSV ?= $(basename $(TOP_CAUSE_REPORT)).csv
TOP_CAUSE_TABLE ?= $(basename $(TOP_CAUSE_REPORT))_nets.tsv

.PHONY: cause-top
cause-top: private THREADS := $(TOP_THREADS)
cause-top: private PIN := taskset -c $(TOP_CPUS)

cause-top: recover-top
	@$(call top_run,repair_cause,$(TOP_CAUSE_INPUT) $(TOP_CAUSE_SPEF) $(foreach entry,$(TOP_CAUSE_STAGE_DEFS),$(lastword $(subst =, ,$(entry)))) \
	  flow/scripts/repair_cause.tcl flow/scripts/cell_classes.tcl flow/pfe_top/read.tcl $(TOP_FUNC_SDC), \
	  env $(top_session) TOP_SPEF=$(TOP_CAUSE_SPEF) TOP_STAGE_NAME=$(TOP_CAUSE_STAGE_NAME) \
	  TOP_STAGE_DEFS="$(TOP_CAUSE_STAGE_DEFS)" TOP_CAUSE_TABLE=$(TOP_CAUSE_TABLE) TOP_INPUT=$(TOP_CAUSE_INPUT) \
	  $(call tool_layout,flow/scripts/repair_cause.tcl))
	@$(call top_run,repair_cause_report,$(TOP_CAUSE_TABLE) flow/scripts/repair_cause.py $(PLATFORM_DIR)/setRC.tcl $(TOP_FUNC_SDC) $(TOP_LIBS), \
	  python3 flow/scripts/repair_cause.py $(TOP_CAUSE_TABLE) $(TOP_CAUSE_REPORT) $(TOP_CAUSE_CSV) \
	  $(PLATFORM_DIR)/setRC.tcl $(TOP_FUNC_SDC) $(TOP_LIBS))
	@sed -n '1,3p' $(TOP_CAUSE_REPORT)
