# Elvan-PFE implementation. Run from the repository's root; build/ holds every result.

.DEFAULT_GOAL := help

include flow/common.mk
include flow/pfe_tile.mk
-include flow/pfe_top.mk
include flow/spares.mk
-include flow/pfe_top_cause.mk
include flow/pfe_top_scan.mk
include flow/pfe_top_views.mk
include flow/views_check.mk
include flow/reset_check.mk
include flow/release.mk
include flow/ci.mk
include flow/eco.mk

.PHONY: help
help:
	@echo "tile: synth-tile count-tile outline-tile floorplan-tile place-tile cts-tile global-route-tile"
	@echo "      route-tile gds-tile views-tile reports-tile picture-tile early-tile equiv-tile"
	@echo "      scan-test-tile signoff-tile ci-tile clean-tile"
	@echo "top:  the targets of flow/pfe_top.mk, scan-test-top (flow/pfe_top_scan.mk) and"
	@echo "      views-top, the hand-off views (flow/pfe_top_views.mk)"
	@echo "both: views-check-tile views-check-top (flow/views_check.mk: shipped SDCs, views read"
	@echo "      back), reset-check-tile reset-check-top (flow/reset_check.mk: four-state reset check)"
	@echo "      spares-report-tile spares-report-top spares-report-test (flow/spares.mk: spare cells)"
	@echo "eco:  metal-eco-{tile,top}[-test] metal-eco-{signoff,record}-{tile,top} metal-eco-tile-too-large (flow/eco.mk)"
	@echo "all:  ci (the landing checks), signoff (both levels, whole, and bench-full: the"
	@echo "      testbench's run with both bead stores full in one step)"
