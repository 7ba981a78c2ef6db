# Elvan-PFE implementation. Run from the repository's root; build/ holds every result.

.DEFAULT_GOAL := help

include flow/common.mk
include flow/pfe_tile.mk
-include flow/pfe_top.mk
include flow/ci.mk

.PHONY: help
help:
	@echo "tile: synth-tile count-tile outline-tile floorplan-tile place-tile cts-tile global-route-tile"
	@echo "      route-tile gds-tile views-tile reports-tile picture-tile early-tile equiv-tile"
	@echo "      scan-test-tile signoff-tile ci-tile clean-tile"
	@echo "top:  the targets of flow/pfe_top.mk"
	@echo "all:  ci (the landing checks), signoff (both levels, whole)"
