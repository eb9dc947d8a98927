# Molokai-MDET build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all clean versions FORCE
all: place-tile
FORCE:

# A stage runs again only when the checksums of its inputs change. Its
# .inputs file lists them with the stage's settings and is written anew only
# when they differ from the last run's, so make sees no change otherwise.
# $(call stage_inputs,FILES,SETTINGS)
define stage_inputs
	@mkdir -p "$$(readlink -m $(@D))"
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage: FLOW_BLOCK and FLOW_BUILD tell the script its level.
# $(call run_layout,BLOCK,BUILD,SCRIPT)
define run_layout
	@mkdir -p $(2)/logs
	FLOW_BLOCK=$(1) FLOW_BUILD=$(2) FLOW_SCRIPT=$(3) $(PNR_RUN) > $(2)/logs/$(basename $(notdir $(3))).log 2>&1 \
	  || { tail -40 $(2)/logs/$(basename $(notdir $(3))).log; exit 1; }
endef

COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))

# tile
TILE := mdet_tile
TILE_BUILD := build/mdet_tile
TILE_RTL := rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv $(sort $(wildcard rtl/mdet_tile_*.sv)) rtl/mdet_tile.sv
TILE_SDC := constraints/mdet_tile.func.sdc
TILE_EQUIV_STAGE := place

.PHONY: synth-tile floorplan-tile gpl-tile place-tile equiv-tile image-tile clean-tile
synth-tile: $(TILE_BUILD)/synth/$(TILE).v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
gpl-tile: $(TILE_BUILD)/gpl.odb
place-tile: $(TILE_BUILD)/place.odb
equiv-tile: $(TILE_BUILD)/equiv/equivalent
image-tile: doc/images/mdet_tile_placed.png

$(TILE_BUILD)/synth.inputs: FORCE
	$(call stage_inputs,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/common/platform.tcl,$(SYNTH_RUN) $(TILE_RTL))

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_BUILD)/synth.inputs
	rm -rf $(TILE_BUILD)/synth
	mkdir -p $(TILE_BUILD)/synth $(TILE_BUILD)/logs
	$(SYNTH_RUN) $(TILE) $(TILE_BUILD)/synth $(TILE_SDC) $(TOOL_THREADS) $(TILE_RTL) \
	  > $(TILE_BUILD)/logs/synth.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/synth.log; exit 1; }
	cat $(TILE_BUILD)/synth/synth_cells.txt

$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth/$(TILE).v FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_HOOKS) $(addprefix flow/$(TILE)/,setup.tcl floorplan.tcl pdn.tcl),$(PNR_RUN))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(call run_layout,$(TILE),$(TILE_BUILD),flow/$(TILE)/floorplan.tcl)

$(TILE_BUILD)/gpl.inputs: $(TILE_BUILD)/floorplan.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_HOOKS) $(addprefix flow/$(TILE)/,setup.tcl global_place.tcl),$(PNR_RUN))

$(TILE_BUILD)/gpl.odb: $(TILE_BUILD)/gpl.inputs
	$(call run_layout,$(TILE),$(TILE_BUILD),flow/$(TILE)/global_place.tcl)

$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/gpl.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_HOOKS) $(addprefix flow/$(TILE)/,setup.tcl place.tcl),$(PNR_RUN))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.inputs
	$(call run_layout,$(TILE),$(TILE_BUILD),flow/$(TILE)/place.tcl)
	cat $(TILE_BUILD)/reports/place_summary.txt

# Equivalence of the last layout netlist with the RTL. CI checks the netlist
# of global placement: make equiv-tile TILE_EQUIV_STAGE=gpl
$(TILE_BUILD)/equiv.inputs: $(TILE_BUILD)/$(TILE_EQUIV_STAGE).odb FORCE
	$(call stage_inputs,$(TILE_BUILD)/$(TILE_EQUIV_STAGE).v $(TILE_RTL) tools/equiv.sh flow/common/platform.tcl,$(EQUIV_RUN) $(TILE_EQUIV_STAGE))

$(TILE_BUILD)/equiv/equivalent: $(TILE_BUILD)/equiv.inputs
	rm -f $@
	mkdir -p $(TILE_BUILD)/logs
	$(EQUIV_RUN) $(TILE) $(TILE_BUILD)/$(TILE_EQUIV_STAGE).v $(TILE_BUILD)/equiv $(TILE_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk $(TILE_RTL) > $(TILE_BUILD)/logs/equiv.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/equiv.log; exit 1; }
	tail -1 $(TILE_BUILD)/logs/equiv.log
	touch $@

$(TILE_BUILD)/image.inputs: $(TILE_BUILD)/place.odb FORCE
	$(call stage_inputs,$(TILE_BUILD)/place.def flow/common/image.tcl flow/common/platform.tcl,openroad)

doc/images/mdet_tile_placed.png: $(TILE_BUILD)/image.inputs
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/place.def IMAGE_PNG=$@ \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit flow/common/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/image.log; exit 1; }

clean-tile:
	rm -rf $(TILE_BUILD)

# top
-include flow/mdet/mdet.mk

# project checks and CI
-include scripts/checks.mk

clean: clean-tile

versions:
	@$(TOOL_VERSIONS)
