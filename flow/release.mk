# Release 1.0 of pfe_top (commit 47425fa), rebuilt from its own scripts as far as its
# global placement, after which its pins no longer move. Its global placement database
# is the start of sign-off's frozen check, which shows that the top's outline, pins, pin
# order and ports stay as released, and the source of the released pin list that the
# floorplan places (flow/pfe_top/released_pins.tcl). The commit's files are unpacked
# into their own folder and built there with their own makefiles, on release 1.0's own
# tile views: those of release 1.1's tile rebuilt below, which has release 1.0's tile
# layout (final DEF md5 16e8127c). make signoff runs it; CI does not. The whole of
# release 1.0 builds the same way: see the README.

# Release 1.1 (commit b6802e6), whose tile is rebuilt the same way from its own scripts,
# in build/release-1.1. Its placed DEF is the start of the tile's frozen check (outline,
# pins, pin order and ports as released), and its views and GDS are the ones that
# release 1.0's placement and the top (still release 1.1's, flow/pfe_top.mk) read.
# The tile's layout depends on the thread count, so it is built at the
# 6 threads of the release. The commit's tile flow puts its source folder in front of
# BUILD, so BUILD is given relative to that folder.
RELEASE_1_1 := b6802e6
RELEASE_1_1_DIR := $(BUILD)/release-1.1
RELEASE_1_1_THREADS := 6
RELEASE_1_1_TILE := $(RELEASE_1_1_DIR)/build/pfe_tile
RELEASE_1_1_PLACEMENT := $(RELEASE_1_1_TILE)/placed.def
RELEASE_1_1_TILE_VIEWS := $(RELEASE_1_1_TILE)/views
release_1_1_make = $(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/source $(1) \
  BUILD=../build THREADS=$(RELEASE_1_1_THREADS)

.PHONY: source-release-1.1 placement-release-1.1 views-release-1.1
source-release-1.1:
	@rm -rf $(RELEASE_1_1_DIR)/source
	@mkdir -p $(RELEASE_1_1_DIR)/source
	@git -C $(ROOT) archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)/source

placement-release-1.1: source-release-1.1
	@$(call release_1_1_make,place-tile)
	@echo "release 1.1 tile placement: $(RELEASE_1_1_PLACEMENT), md5 $$(md5sum < $(RELEASE_1_1_PLACEMENT) | cut -d' ' -f1)"

views-release-1.1: source-release-1.1
	@$(call release_1_1_make,views-tile gds-tile)
	@echo "release 1.1 tile: placed.def md5 $$(md5sum < $(RELEASE_1_1_PLACEMENT) | cut -d' ' -f1)," \
	  "final.def md5 $$(md5sum < $(RELEASE_1_1_TILE)/final.def | cut -d' ' -f1)"

RELEASE_1_0 := 47425fa
RELEASE_1_0_DIR := $(BUILD)/release-1.0
RELEASE_1_0_PLACEMENT := $(RELEASE_1_0_DIR)/build/pfe_top/stages/global.def
RELEASED_PINS := flow/pfe_top/released_pins.tcl
RELEASED_PINS_BUILT := $(BUILD)/pfe_top/released_pins.tcl

.PHONY: placement-release-1.0 built-pins-top pins-top check-pins-top
placement-release-1.0: views-release-1.1
	@rm -rf $(RELEASE_1_0_DIR)/source
	@mkdir -p $(RELEASE_1_0_DIR)/source
	@git -C $(ROOT) archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/source
	@$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/source global-top \
	  BUILD=$(abspath $(RELEASE_1_0_DIR)/build) TOP_TILE_VIEWS=$(abspath $(RELEASE_1_1_TILE_VIEWS)) TOP_TILE_TARGET=
	@echo "release 1.0 placement: tile views $(RELEASE_1_1_TILE_VIEWS)," \
	  "pfe_tile.lef md5 $$(md5sum < $(RELEASE_1_1_TILE_VIEWS)/pfe_tile.lef | cut -d' ' -f1)," \
	  "pfe_tile_ss.lib md5 $$(md5sum < $(RELEASE_1_1_TILE_VIEWS)/pfe_tile_ss.lib | cut -d' ' -f1)"
	@echo "release 1.0 placement: $(RELEASE_1_0_PLACEMENT), md5 $$(md5sum < $(RELEASE_1_0_PLACEMENT) | cut -d' ' -f1)"

# The released pin list: built from release 1.0's placement; pins-top writes the committed
# copy, and check-pins-top fails when that copy no longer matches release 1.0.
built-pins-top: placement-release-1.0
	@mkdir -p $(dir $(RELEASED_PINS_BUILT))
	@python3 flow/scripts/pin_list.py $(RELEASE_1_0_PLACEMENT) $(RELEASED_PINS_BUILT) \
	  "release 1.0's global placement (commit $(RELEASE_1_0), make built-pins-top)"

pins-top: built-pins-top
	@cp $(RELEASED_PINS_BUILT) $(RELEASED_PINS)

check-pins-top: built-pins-top
	@cmp -s $(RELEASED_PINS_BUILT) $(RELEASED_PINS) || \
	  { echo "$(RELEASED_PINS) does not match release 1.0's pins: run make pins-top"; exit 1; }
	@echo "check-pins-top: $(RELEASED_PINS) matches release 1.0's pins"
