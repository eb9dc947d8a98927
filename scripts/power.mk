# Static IR-drop feed points of both levels
# The top's bumps and the tile's landings under the top's via stacks are
# read from the top's grid, which the floorplan stage draws and later stages
# keep. The generated files are committed and included by the sign-off
# configurations.

POWER_DEF ?= $(TOP_BUILD)/floorplan.def
POWER_TILE_LEF ?= $(TILE_VIEWS_DIR)/$(TILE).lef
POWER_FILES := signoff/mdet.power.toml signoff/mdet_tile.power.toml
POWER_CHECK_DIR := build/checks/power

.PHONY: power-sources check-power-sources

# $(call power_sources,TOP_OUT,TILE_OUT)
define power_sources
	python3 scripts/power_sources.py --def $(POWER_DEF) --tile-lef $(POWER_TILE_LEF) \
	  --top-out $(1) --tile-out $(2)
endef

power-sources: $(TOP_BUILD)/floorplan.odb $(POWER_TILE_LEF)
	$(call power_sources,$(word 1,$(POWER_FILES)),$(word 2,$(POWER_FILES)))

# The committed files must match the grid as it is now.
check-power-sources: $(TOP_BUILD)/floorplan.odb $(POWER_TILE_LEF)
	@mkdir -p $(POWER_CHECK_DIR)
	$(call power_sources,$(POWER_CHECK_DIR)/$(notdir $(word 1,$(POWER_FILES))),$(POWER_CHECK_DIR)/$(notdir $(word 2,$(POWER_FILES))))
	@for f in $(POWER_FILES); do \
	  diff -u $$f $(POWER_CHECK_DIR)/$$(basename $$f) || { echo "$$f is stale: make power-sources"; exit 1; }; \
	done
	@echo "feed points match $(POWER_DEF)"
