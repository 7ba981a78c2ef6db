# The flow's settings for the checks' tests: the kit's files and the layout session's
# command, as the flow's makefiles have them, printed as shell assignments

include flow/common.mk

LVT_SS_LIBS := $(call vt_libs,LVT,SS)

.PHONY: settings
settings:
	@echo "PLATFORM_DIR='$(PLATFORM_DIR)'"
	@echo "TECH_LEF='$(TECH_LEF)'"
	@echo "CELL_LEFS='$(CELL_LEFS)'"
	@echo "LVT_SS_LIBS='$(LVT_SS_LIBS)'"
	@echo "LAYOUT='$(call tool_layout,)'"
	@echo "PIN='$(PIN)'"
