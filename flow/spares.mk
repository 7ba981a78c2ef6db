# Spare cell reports of the tile and the top, on the final and placed DEFs of each level's
# layout

SPARES_REPORT := flow/scripts/spare_report.py

# reach in um, the specification's limits for spare clusters
SPARES_TILE_REACH := 20
SPARES_TOP_REACH := 40

# $(call spares_report,LEFS,DEF WITH SPARES,PLACED DEF,LEVEL,REACH,OUTPUT)
spares_report = python3 $(SPARES_REPORT) --lef $(TECH_LEF) $(1) --spares-def $(2) --placed-def $(3) \
  --level $(4) --reach $(5) --output $(6)

# the report's main lines and its verdict; the make target fails with the report
spares_summary = grep -E "^(Clusters|utilization at the start|spare cells|  farthest)" $(1); tail -1 $(1)

.PHONY: spares-report-tile spares-report-top spares-report-test
spares-report-tile: route-tile
	@mkdir -p $(BUILD)/pfe_tile/reports
	@$(call spares_report,$(CELL_LEFS),$(BUILD)/pfe_tile/final.def,$(BUILD)/pfe_tile/placed.def,pfe_tile, \
	  $(SPARES_TILE_REACH),$(BUILD)/pfe_tile/reports/spares.txt) > /dev/null; \
	  status=$$?; $(call spares_summary,$(BUILD)/pfe_tile/reports/spares.txt); exit $$status

spares-report-top: recover-top
	@mkdir -p $(BUILD)/pfe_top/reports
	@$(call spares_report,$(TOP_LEFS),$(BUILD)/pfe_top/stages/final.def,$(BUILD)/pfe_top/stages/placed.def,pfe_top, \
	  $(SPARES_TOP_REACH),$(BUILD)/pfe_top/reports/spares.txt) > /dev/null; \
	  status=$$?; $(call spares_summary,$(BUILD)/pfe_top/reports/spares.txt); exit $$status

# The report must pass on a good DEF and fail, for the expected reason, on three copies
# with spares removed: one cell of a cluster, the clusters near one corner, and all but
# one cluster in ten.
SPARES_TEST := $(BUILD)/spares_test
SPARES_TEST_DEF ?= $(BUILD)/pfe_tile/final.def
SPARES_TEST_PLACED ?= $(BUILD)/pfe_tile/placed.def
SPARES_TEST_CORNER := 35

# $(call spares_bad_case,CASE,OPTION,EXPECTED REASON)
define spares_bad_case
	@python3 tests/spares/bad_def.py $(SPARES_TEST_DEF) $(SPARES_TEST)/$(1).def $(1) $(2) > $(SPARES_TEST)/$(1).log
	@if $(call spares_report,$(CELL_LEFS),$(SPARES_TEST)/$(1).def,$(SPARES_TEST_PLACED),pfe_tile, \
	  $(SPARES_TILE_REACH),$(SPARES_TEST)/$(1).txt) >> $(SPARES_TEST)/$(1).log; then \
	  echo "spares-report-test: case $(1) passes ($$(head -1 $(SPARES_TEST)/$(1).log))"; exit 1; fi
	@tail -1 $(SPARES_TEST)/$(1).txt | grep -q "^spare report: FAIL (.*$(3)" || \
	  { echo "spares-report-test: case $(1) fails without '$(3)': $$(tail -1 $(SPARES_TEST)/$(1).txt)"; exit 1; }
	@echo "case $(1): $$(head -1 $(SPARES_TEST)/$(1).log)"
	@echo "  $$(tail -1 $(SPARES_TEST)/$(1).txt)"
endef

spares-report-test: route-tile
	@rm -rf $(SPARES_TEST)
	@mkdir -p $(SPARES_TEST)
	@$(call spares_report,$(CELL_LEFS),$(SPARES_TEST_DEF),$(SPARES_TEST_PLACED),pfe_tile, \
	  $(SPARES_TILE_REACH),$(SPARES_TEST)/good.txt) > /dev/null || \
	  { echo "spares-report-test: the report fails on $(SPARES_TEST_DEF) itself: $$(tail -1 $(SPARES_TEST)/good.txt)"; exit 1; }
	@echo "good DEF $(SPARES_TEST_DEF): $$(tail -1 $(SPARES_TEST)/good.txt)"
	$(call spares_bad_case,incomplete,nand2,incomplete cluster)
	$(call spares_bad_case,corner,$(SPARES_TEST_CORNER),reach )
	$(call spares_bad_case,share,10,spare share)
	@echo "spares-report-test: the report failed on each of the 3 bad DEFs for the expected reason"
