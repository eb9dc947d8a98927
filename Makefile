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
# The scratch file carries the shell's process number, since the whole
# sign-off runs several makes that look at the same stages.
# $(call stage_inputs,FILES,SETTINGS)
define stage_inputs
	@mkdir -p "$$(readlink -m $(@D))"
	@scratch=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$scratch; \
	  if cmp -s $$scratch $@; then rm -f $$scratch; else mv -f $$scratch $@; fi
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
# The proof reads a copy without the unused spare cells, which the RTL lacks.
$(TILE_BUILD)/equiv.inputs: $(TILE_BUILD)/$(TILE_EQUIV_STAGE).odb FORCE
	$(call stage_inputs,$(TILE_BUILD)/$(TILE_EQUIV_STAGE).v $(TILE_RTL) tools/equiv.sh scripts/strip_spares.py flow/common/platform.tcl,$(EQUIV_RUN) $(TILE_EQUIV_STAGE))

$(TILE_BUILD)/equiv/equivalent: $(TILE_BUILD)/equiv.inputs
	rm -f $@
	mkdir -p $(TILE_BUILD)/logs
	python3 scripts/strip_spares.py $(TILE_BUILD)/$(TILE_EQUIV_STAGE).v $(TILE_BUILD)/$(TILE_EQUIV_STAGE).nospares.v
	$(EQUIV_RUN) $(TILE) $(TILE_BUILD)/$(TILE_EQUIV_STAGE).nospares.v $(TILE_BUILD)/equiv $(TILE_BUILD)/synth/stages \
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

# tile: clock tree, routing, ECO, GDS, views and sign-off
TILE_BACKEND_TCL := $(addprefix flow/$(TILE)/,setup.tcl backend.tcl backend_reports.tcl)
TILE_VIEW_CORNERS := SS TT FF
TILE_VIEWS_DIR := $(TILE_BUILD)/views
TILE_HANDOFF := $(TILE_VIEWS_DIR)/$(TILE).lef $(TILE_VIEWS_DIR)/$(TILE).v \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS_DIR)/$(TILE)_$(corner).lib) \
  $(TILE_VIEWS_DIR)/$(TILE).func.sdc $(TILE_VIEWS_DIR)/$(TILE).shift.sdc \
  $(TILE_VIEWS_DIR)/$(TILE)_insertion_ss.txt $(TILE_VIEWS_DIR)/$(TILE)_insertion_ff.txt

.PHONY: cts-tile route-tile eco-tile gds-tile views-tile signoff-tile
cts-tile: $(TILE_BUILD)/cts.odb
route-tile: $(TILE_BUILD)/route.odb
eco-tile: $(TILE_BUILD)/eco.odb
gds-tile: $(TILE_BUILD)/final/$(TILE).gds
views-tile: $(TILE_HANDOFF)
signoff-tile: build/signoff/$(TILE)/report.json

# $(call run_backend,BLOCK,BUILD,SCRIPT)
define run_backend
	@mkdir -p $(2)/logs
	FLOW_BLOCK=$(1) FLOW_BUILD=$(2) FLOW_SCRIPT=$(3) $(PNR_BACKEND_RUN) > $(2)/logs/$(basename $(notdir $(3))).log 2>&1 \
	  || { tail -40 $(2)/logs/$(basename $(notdir $(3))).log; exit 1; }
endef

$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/place.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TILE_BACKEND_TCL) flow/$(TILE)/cts.tcl,$(PNR_BACKEND_RUN))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.inputs
	$(call run_backend,$(TILE),$(TILE_BUILD),flow/$(TILE)/cts.tcl)
	cat $(TILE_BUILD)/reports/cts_corners.txt $(TILE_BUILD)/reports/cts_clock.txt

$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/cts.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TILE_BACKEND_TCL) flow/$(TILE)/route.tcl,$(PNR_BACKEND_RUN))

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.inputs
	$(call run_backend,$(TILE),$(TILE_BUILD),flow/$(TILE)/route.tcl)
	cat $(TILE_BUILD)/reports/route_corners.txt

$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/route.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TILE_BACKEND_TCL) flow/$(TILE)/eco.tcl,$(PNR_BACKEND_RUN))

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.inputs
	$(call run_backend,$(TILE),$(TILE_BUILD),flow/$(TILE)/eco.tcl)
	cat $(TILE_BUILD)/reports/eco_corners.txt $(TILE_BUILD)/reports/eco_clock.txt

# GDS
# The routed DEF is streamed with the kit's cell layouts as instances.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LYT := $(ASAP7_DIR)/KLayout/asap7.lyt
ASAP7_STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_CELL_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/gds.inputs: $(TILE_BUILD)/eco.odb FORCE
	$(call stage_inputs,$(TILE_BUILD)/eco.def flow/common/gds.py $(ASAP7_LYT) $(ASAP7_STREAM_LEFS) $(ASAP7_CELL_GDS),klayout)

$(TILE_BUILD)/final/$(TILE).gds: $(TILE_BUILD)/gds.inputs
	mkdir -p $(@D) $(TILE_BUILD)/logs
	klayout -zz -r flow/common/gds.py -rd def_file=$(TILE_BUILD)/eco.def -rd out=$@ -rd tech=$(ASAP7_LYT) \
	  -rd lefs="$(ASAP7_STREAM_LEFS)" -rd layouts="$(ASAP7_CELL_GDS)" > $(TILE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(TILE_BUILD)/logs/gds.log

# views for the top
# Each corner's timing view is written in a session of its own from the
# routed tile, under the tile's constraints without their driving cells.
$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/eco.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) flow/common/platform.tcl $(PNR_BACKEND_HOOKS) flow/$(TILE)/backend.tcl flow/$(TILE)/views.tcl flow/$(TILE)/bound_view.tcl flow/$(TILE)/abstract.tcl,$(PNR_BACKEND_RUN))

$(TILE_VIEWS_DIR)/$(TILE).views.sdc: $(TILE_BUILD)/views.inputs
	mkdir -p $(@D)
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE_VIEWS_DIR)/$(TILE)_%.lib: $(TILE_VIEWS_DIR)/$(TILE).views.sdc
	@mkdir -p $(TILE_BUILD)/logs
	VIEW_CORNER=$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$*))) FLOW_BLOCK=$(TILE) FLOW_BUILD=$(TILE_BUILD) FLOW_SCRIPT=flow/$(TILE)/views.tcl \
	  $(PNR_BACKEND_RUN) > $(TILE_BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }

# Views under the crosstalk bound for the top's bound round: SS with every
# coupling capacitance doubled, FF with none, from the nominal views'
# parasitics.
TILE_BOUND_VIEWS := $(TILE_VIEWS_DIR)/$(TILE)_SS_bound.lib $(TILE_VIEWS_DIR)/$(TILE)_FF_bound.lib

$(TILE_VIEWS_DIR)/$(TILE)_%_bound.lib: $(TILE_VIEWS_DIR)/$(TILE)_%.lib
	@mkdir -p $(TILE_BUILD)/logs
	VIEW_CORNER=$(if $(filter SS,$*),ss,ff) VIEW_COUPLING=$(if $(filter SS,$*),2.0,0.0) FLOW_BLOCK=$(TILE) FLOW_BUILD=$(TILE_BUILD) \
	  FLOW_SCRIPT=flow/$(TILE)/bound_view.tcl $(PNR_BACKEND_RUN) > $(TILE_BUILD)/logs/bound_view_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/bound_view_$*.log; exit 1; }

$(TILE_VIEWS_DIR)/$(TILE).lef $(TILE_VIEWS_DIR)/$(TILE).v &: $(TILE_BUILD)/views.inputs
	mkdir -p $(TILE_VIEWS_DIR)
	$(call run_backend,$(TILE),$(TILE_BUILD),flow/$(TILE)/abstract.tcl)

$(TILE_VIEWS_DIR)/$(TILE).%.sdc: constraints/$(TILE).%.sdc $(TILE_BUILD)/views.inputs
	mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS_DIR)/$(TILE)_insertion_%.txt: $(TILE_BUILD)/views.inputs
	mkdir -p $(@D)
	cp $(TILE_BUILD)/reports/eco_insertion_$*.txt $@

# sign-off of the routed tile
# SIGNOFF_FLAGS passes --record or --release to both levels' runs.
TILE_SIGNOFF_JOBS := 6
SIGNOFF_FLAGS :=
build/signoff/$(TILE)/report.json: $(TILE_BUILD)/final/$(TILE).gds FORCE
	signoff run signoff/$(TILE).toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)

clean-tile:
	rm -rf $(TILE_BUILD)

# top
-include flow/mdet/mdet.mk

# IR-drop feed points of both levels, from the top's grid
-include scripts/power.mk

# project checks and CI
-include scripts/checks.mk
-include scripts/backend_checks.mk

# benches beyond the sign-off configurations
-include scripts/tiles3.mk
-include scripts/reset_copies.mk
-include scripts/tile_ties.mk

# hand-off
-include scripts/handoff.mk

# the core reset's synchronizer with its first stages taken an edge apart,
# and the benches of the LLR limits, the channel rate and short ring resets
-include scripts/reset_order.mk
-include scripts/mend_faults.mk


clean: clean-tile

versions:
	@$(TOOL_VERSIONS)
