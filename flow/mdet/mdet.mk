# top

TOP := mdet
TOP_BUILD := build/mdet
TOP_SDC := constraints/mdet.func.sdc constraints/mdet.shift.sdc
TOP_TCL := flow/mdet/setup.tcl

# The tile is a black box in synthesis and a hard macro in the layout. Its
# views come from the tile's build, one Liberty file a corner.
TOP_RTL := rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv rtl/mdet_tile%,$(sort $(wildcard rtl/*.sv))) rtl/mdet_tile.sv
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TOP_BLACKBOXES := mdet_tile
export TILE_LEF ?= $(TILE_BUILD)/mdet_tile.floorplan.lef
export TILE_LIB_SS ?= $(TOP_BUILD)/tile_views/mdet_tile_SS.lib
export TILE_LIB_TT ?= $(TOP_BUILD)/tile_views/mdet_tile_TT.lib
export TILE_LIB_FF ?= $(TOP_BUILD)/tile_views/mdet_tile_FF.lib
TILE_VIEWS = $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)

.PHONY: synth-top floorplan-top gpl-top place-top image-top clean-top
synth-top: $(TOP_BUILD)/synth/$(TOP).v
floorplan-top: $(TOP_BUILD)/floorplan.odb
gpl-top: $(TOP_BUILD)/gpl.odb
place-top: $(TOP_BUILD)/place.odb
image-top: doc/images/mdet_placed.png doc/images/mdet_placed_small.png

# synthesis
# The rotator and the vectoring unit fill the period with arithmetic. Built
# for the whole period, their adders came out as ripple chains that missed by
# 55 ps once placed, so synthesis builds the top for 85% of it.
TOP_SYNTH_AIM := 0.85

$(TOP_BUILD)/synth.inputs: FORCE
	$(call stage_inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl flow/common/platform.tcl,$(SYNTH_RUN) aim $(TOP_SYNTH_AIM) $(TOP_BLACKBOXES) $(TOP_RTL))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth.inputs
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_AIM=$(TOP_SYNTH_AIM) \
	  $(SYNTH_RUN) $(TOP) $(TOP_BUILD)/synth constraints/mdet.func.sdc $(TOOL_THREADS) $(TOP_RTL) \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cat $(TOP_BUILD)/synth/synth_cells.txt

# tile timing views
# Each corner's view is written in a session of its own from the placed tile,
# under the tile's constraints without their driving cells.
$(TOP_BUILD)/tile_views.inputs: $(TILE_BUILD)/place.odb FORCE
	$(call stage_inputs,$< $(TILE_SDC) flow/common/platform.tcl flow/mdet/tile_views.tcl,$(PNR_RUN))

$(TOP_BUILD)/tile_views/mdet_tile_%.lib: $(TOP_BUILD)/tile_views.inputs
	mkdir -p $(@D) $(TOP_BUILD)/logs
	grep -v set_driving_cell $(TILE_SDC) > $(@D)/mdet_tile.views.sdc
	VIEW_CORNER=$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$*))) FLOW_BLOCK=$(TILE) FLOW_BUILD=$(TOP_BUILD) FLOW_SCRIPT=flow/mdet/tile_views.tcl \
	  $(PNR_RUN) > $(TOP_BUILD)/logs/tile_views_$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/tile_views_$*.log; exit 1; }

# SRAM views by corner
# Each corner reads the typical view under a library name of its own. The
# layout stages load ss and ff, and the hand-off's typical view tt too.
TOP_SRAM_TT_VIEWS := $(foreach sram,fakeram7_64x256 fakeram_256x128,$(TOP_BUILD)/views/$(sram)_tt.lib)
TOP_SRAM_VIEWS := $(foreach corner,ss ff,$(foreach sram,fakeram7_64x256 fakeram_256x128,$(TOP_BUILD)/views/$(sram)_$(corner).lib))

$(TOP_BUILD)/views/fakeram7_64x256_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
	mkdir -p $(@D)
	sed 's/^library(fakeram7_64x256)/library(fakeram7_64x256_$*)/' $< > $@

$(TOP_BUILD)/views/fakeram_256x128_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
	mkdir -p $(@D)
	sed 's/^library(fakeram_256x128)/library(fakeram_256x128_$*)/' $< > $@

# layout stages
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/$(TOP).v $(TOP_SRAM_VIEWS) $(TILE_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TILE_VIEWS) $(COMMON_TCL) $(PNR_HOOKS) $(TOP_TCL) flow/mdet/floorplan.tcl flow/mdet/pdn.tcl,$(PNR_RUN))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call run_layout,$(TOP),$(TOP_BUILD),flow/mdet/floorplan.tcl)

$(TOP_BUILD)/gpl.inputs: $(TOP_BUILD)/floorplan.odb FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TILE_VIEWS) $(COMMON_TCL) $(PNR_HOOKS) $(PNR_TOP_GPL_SETTINGS) $(TOP_TCL) flow/mdet/global_place.tcl flow/mdet/scan_chains.tcl,$(PNR_RUN))

# The layout tool's own settings, which global_place.tcl sources
$(TOP_BUILD)/gpl.odb: private export FLOW_STAGE_SETTINGS = $(PNR_TOP_GPL_SETTINGS)
$(TOP_BUILD)/gpl.odb: $(TOP_BUILD)/gpl.inputs
	$(call run_layout,$(TOP),$(TOP_BUILD),flow/mdet/global_place.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/gpl.odb FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TILE_VIEWS) $(COMMON_TCL) $(PNR_HOOKS) $(PNR_TOP_PLACE_SETTINGS) $(TOP_TCL) flow/mdet/place.tcl,$(PNR_RUN))

# The repair's settings of the layout tool's own, which place.tcl sources
$(TOP_BUILD)/place.odb: private export FLOW_STAGE_SETTINGS = $(PNR_TOP_PLACE_SETTINGS)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call run_layout,$(TOP),$(TOP_BUILD),flow/mdet/place.tcl)
	cat $(TOP_BUILD)/reports/place_summary.txt

# picture
$(TOP_BUILD)/image.inputs: $(TOP_BUILD)/place.odb FORCE
	$(call stage_inputs,$(TOP_BUILD)/place.def $(TILE_LEF) flow/mdet/image.tcl flow/common/platform.tcl,openroad)

# The README's copy is scaled down from the full picture, since a picture
# drawn at its width leaves out the standard cells.
doc/images/mdet_placed.png doc/images/mdet_placed_small.png &: $(TOP_BUILD)/image.inputs
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_PNG=doc/images/mdet_placed.png \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit flow/mdet/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }
	magick doc/images/mdet_placed.png -resize 1200x doc/images/mdet_placed_small.png

# routed picture
# The ECO database with the routed tile's abstract, signal wires only.
$(TOP_BUILD)/image_routed.inputs: $(TOP_BUILD)/eco.odb FORCE
	$(call stage_inputs,$(TOP_BUILD)/eco.def $(TILE_VIEWS_DIR)/$(TILE).lef flow/mdet/image_routed.tcl flow/common/platform.tcl,openroad)

doc/images/mdet_routed.png doc/images/mdet_routed_small.png &: $(TOP_BUILD)/image_routed.inputs
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_VIEWS_DIR)/$(TILE).lef IMAGE_DEF=$(TOP_BUILD)/eco.def IMAGE_PNG=doc/images/mdet_routed.png \
	  openroad -threads $(TOOL_THREADS) -no_splash -exit flow/mdet/image_routed.tcl > $(TOP_BUILD)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/image_routed.log; exit 1; }
	magick doc/images/mdet_routed.png -resize 1200x doc/images/mdet_routed_small.png

# clock tree, routing, ECO and GDS
# The placement above starts from the placed tile's views, so that it can
# run before the tile is routed. From the clock tree on, the top takes the
# routed tile's views, whose clock pin carries the tile's own tree.
TOP_BACKEND_TCL := $(TOP_TCL) $(addprefix flow/mdet/,backend.tcl clock_report.tcl)
TOP_BACKEND_VIEWS := $(TILE_VIEWS_DIR)/$(TILE).lef $(foreach corner,SS TT FF,$(TILE_VIEWS_DIR)/$(TILE)_$(corner).lib)
TOP_BACKEND_ENV := TILE_LEF=$(TILE_VIEWS_DIR)/$(TILE).lef TILE_LIB_SS=$(TILE_VIEWS_DIR)/$(TILE)_SS.lib \
  TILE_LIB_TT=$(TILE_VIEWS_DIR)/$(TILE)_TT.lib TILE_LIB_FF=$(TILE_VIEWS_DIR)/$(TILE)_FF.lib \
  TILE_INSERTION_SS=$(TILE_VIEWS_DIR)/$(TILE)_insertion_ss.txt TILE_INSERTION_FF=$(TILE_VIEWS_DIR)/$(TILE)_insertion_ff.txt
TOP_TILE_INSERTION := $(TILE_VIEWS_DIR)/$(TILE)_insertion_ss.txt $(TILE_VIEWS_DIR)/$(TILE)_insertion_ff.txt

# The bound round times the tiles by their views under the bound.
TOP_BOUND_VIEWS := $(TILE_VIEWS_DIR)/$(TILE).lef $(TILE_BOUND_VIEWS)
TOP_BOUND_INSERTION := $(TILE_VIEWS_DIR)/$(TILE)_insertion_ss_bound.txt $(TILE_VIEWS_DIR)/$(TILE)_insertion_ff_bound.txt
TOP_BOUND_ENV := TILE_LEF=$(TILE_VIEWS_DIR)/$(TILE).lef TILE_LIB_SS=$(TILE_VIEWS_DIR)/$(TILE)_SS_bound.lib \
  TILE_LIB_FF=$(TILE_VIEWS_DIR)/$(TILE)_FF_bound.lib \
  TILE_INSERTION_SS=$(TILE_VIEWS_DIR)/$(TILE)_insertion_ss_bound.txt TILE_INSERTION_FF=$(TILE_VIEWS_DIR)/$(TILE)_insertion_ff_bound.txt

# $(call run_top_backend,SCRIPT,RUN)
define run_top_backend
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_BACKEND_ENV) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SCRIPT=$(1) $(2) \
	  > $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log; exit 1; }
endef

.PHONY: cts-top groute-top route-top bound-top eco-top gds-top image-routed-top
image-routed-top: doc/images/mdet_routed.png doc/images/mdet_routed_small.png
cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
bound-top: $(TOP_BUILD)/bound.odb
eco-top: $(TOP_BUILD)/eco.odb
gds-top: $(TOP_BUILD)/final/$(TOP).gds

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb $(TOP_BACKEND_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TOP_BACKEND_VIEWS) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) flow/mdet/cts.tcl flow/mdet/clock_balance.tcl,$(PNR_BACKEND_RUN))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call run_top_backend,flow/mdet/cts.tcl,$(PNR_BACKEND_RUN))
	cat $(TOP_BUILD)/reports/cts_corners.txt $(TOP_BUILD)/reports/cts_clock.txt

$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/cts.odb FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TOP_BACKEND_VIEWS) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) flow/mdet/groute.tcl,$(PNR_BACKEND_RUN))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.inputs
	$(call run_top_backend,flow/mdet/groute.tcl,$(PNR_BACKEND_RUN))
	cat $(TOP_BUILD)/reports/groute_corners.txt $(TOP_BUILD)/reports/groute_clock.txt

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/groute.odb FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TOP_BACKEND_VIEWS) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) flow/mdet/route.tcl,$(PNR_BACKEND_RUN))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call run_top_backend,flow/mdet/route.tcl,$(PNR_BACKEND_RUN))
	cat $(TOP_BUILD)/reports/route_corners.txt $(TOP_BUILD)/reports/route_clock.txt

$(TOP_BUILD)/bound.inputs: $(TOP_BUILD)/route.odb $(TOP_BOUND_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TOP_BOUND_VIEWS) $(TOP_BOUND_INSERTION) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) flow/mdet/bound.tcl,$(PNR_BACKEND_RUN))

$(TOP_BUILD)/bound.odb: $(TOP_BUILD)/bound.inputs
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_BOUND_ENV) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_SCRIPT=flow/mdet/bound.tcl $(PNR_BACKEND_RUN) \
	  > $(TOP_BUILD)/logs/bound.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/bound.log; exit 1; }
	cat $(TOP_BUILD)/reports/bound_before_corners.txt $(TOP_BUILD)/reports/bound_after_corners.txt

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/bound.odb $(TOP_TILE_INSERTION) FORCE
	$(call stage_inputs,$< $(TOP_SRAM_VIEWS) $(TOP_SDC) $(TOP_BACKEND_VIEWS) $(TOP_TILE_INSERTION) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) flow/mdet/eco.tcl,$(PNR_BACKEND_RUN))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(call run_top_backend,flow/mdet/eco.tcl,$(PNR_BACKEND_RUN))
	cat $(TOP_BUILD)/reports/eco_corners.txt $(TOP_BUILD)/reports/eco_clock.txt

# Equivalence of the ECO netlist with the RTL
# The tile stands as a box in both designs, compared at its pins; the SRAMs
# as their Liberty cells. The proof reads a copy without the unused spare
# cells, which the RTL lacks.
.PHONY: equiv-top
equiv-top: $(TOP_BUILD)/equiv/equivalent

$(TOP_BUILD)/equiv.inputs: $(TOP_BUILD)/eco.odb FORCE
	$(call stage_inputs,$(TOP_BUILD)/eco.v $(TOP_RTL) $(TOP_MACRO_LIBS) tools/equiv.sh scripts/strip_spares.py flow/common/platform.tcl,$(EQUIV_RUN) $(TOP_BLACKBOXES))

$(TOP_BUILD)/equiv/equivalent: $(TOP_BUILD)/equiv.inputs
	rm -f $@
	mkdir -p $(TOP_BUILD)/logs
	python3 scripts/strip_spares.py $(TOP_BUILD)/eco.v $(TOP_BUILD)/eco.nospares.v
	EQUIV_BLACKBOXES="$(TOP_BLACKBOXES)" EQUIV_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(EQUIV_RUN) $(TOP) $(TOP_BUILD)/eco.nospares.v $(TOP_BUILD)/equiv $(TOP_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk,ring_clk $(TOP_RTL) > $(TOP_BUILD)/logs/equiv.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/equiv.log; exit 1; }
	tail -1 $(TOP_BUILD)/logs/equiv.log
	touch $@

# GDS
# The SRAMs are abstracts without a layout, so their cells stay empty. The
# streamer counts relative LEF paths from the DEF's folder, so the tile's
# files are named by their full paths.
TOP_GDS_LEFS := $(ASAP7_STREAM_LEFS) $(addprefix $(ASAP7_DIR)/lef/,fakeram7_64x256.lef fakeram_256x128.lef) \
  $(abspath $(TILE_VIEWS_DIR)/$(TILE).lef)
TOP_GDS_LAYOUTS := $(ASAP7_CELL_GDS) $(abspath $(TILE_BUILD)/final/$(TILE).gds)

$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/eco.odb $(TILE_BUILD)/final/$(TILE).gds FORCE
	$(call stage_inputs,$(TOP_BUILD)/eco.def flow/common/gds.py $(ASAP7_LYT) $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS),klayout)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/gds.inputs
	mkdir -p $(@D) $(TOP_BUILD)/logs
	klayout -zz -r flow/common/gds.py -rd def_file=$(TOP_BUILD)/eco.def -rd out=$@ -rd tech=$(ASAP7_LYT) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd layouts="$(TOP_GDS_LAYOUTS)" -rd allow_empty="fakeram.*" > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/logs/gds.log

# hand-off views
# Each corner's timing view is written in a session of its own from the
# routed top, under the top's constraints without their driving cells. The
# insertion-delay table is the clock report's, every flop of the chip at SS.
TOP_VIEW_CORNERS := SS TT FF
TOP_HANDOFF_DIR := $(TOP_BUILD)/handoff
TOP_HANDOFF := $(TOP_HANDOFF_DIR)/$(TOP).lef $(TOP_HANDOFF_DIR)/$(TOP).v $(TOP_HANDOFF_DIR)/$(TOP).spef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  $(TOP_HANDOFF_DIR)/$(TOP).func.sdc $(TOP_HANDOFF_DIR)/$(TOP).shift.sdc \
  $(TOP_HANDOFF_DIR)/$(TOP)_insertion_ss.tsv $(TOP_HANDOFF_DIR)/$(TOP).gds

.PHONY: views-top
views-top: $(TOP_HANDOFF)

$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/eco.odb $(TOP_SRAM_VIEWS) $(TOP_SRAM_TT_VIEWS) FORCE
	$(call stage_inputs,$< $(TOP_BUILD)/parasitics/eco.spef $(TOP_SRAM_VIEWS) $(TOP_SRAM_TT_VIEWS) constraints/mdet.func.sdc $(TOP_BACKEND_VIEWS) \
	  flow/common/platform.tcl $(PNR_BACKEND_HOOKS) flow/mdet/views.tcl flow/mdet/abstract.tcl,$(PNR_BACKEND_RUN) $(PNR_VIEWS_RUN))

$(TOP_HANDOFF_DIR)/$(TOP).views.sdc: $(TOP_BUILD)/views.inputs
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/mdet.func.sdc > $@

$(TOP_HANDOFF_DIR)/$(TOP)_%.lib: $(TOP_HANDOFF_DIR)/$(TOP).views.sdc
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_BACKEND_ENV) VIEW_CORNER=$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$*))) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(TOP_BUILD) \
	  FLOW_SCRIPT=flow/mdet/views.tcl $(PNR_VIEWS_RUN) > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

$(TOP_HANDOFF_DIR)/$(TOP).lef $(TOP_HANDOFF_DIR)/$(TOP).v &: $(TOP_BUILD)/views.inputs
	mkdir -p $(TOP_HANDOFF_DIR)
	$(call run_top_backend,flow/mdet/abstract.tcl,$(PNR_BACKEND_RUN))

$(TOP_HANDOFF_DIR)/$(TOP).spef: $(TOP_BUILD)/views.inputs
	mkdir -p $(@D)
	cp $(TOP_BUILD)/parasitics/eco.spef $@

$(TOP_HANDOFF_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(TOP_BUILD)/views.inputs
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_DIR)/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_DIR)/$(TOP)_insertion_ss.tsv: $(TOP_BUILD)/views.inputs
	$(MAKE) --no-print-directory clock-report-top
	mkdir -p $(@D)
	cp $(BACKEND_CHECKS)/clock_top/mdet_insertion_ss.tsv $@

# sign-off of the routed top
# The top counts each tile's power from the tile's own run, so the tile's
# run comes first.
TOP_SIGNOFF_JOBS := 4
.PHONY: signoff-top
signoff-top: build/signoff/$(TOP)/report.json

build/signoff/$(TOP)/report.json: $(TOP_BUILD)/final/$(TOP).gds $(TOP_HANDOFF) FORCE
	test -f build/signoff/$(TILE)/report.json || $(MAKE) --no-print-directory signoff-tile
	signoff run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

# A failed run keeps its report.
.PRECIOUS: build/signoff/$(TILE)/report.json build/signoff/$(TOP)/report.json

clean-top:
	rm -rf $(TOP_BUILD)

all: place-top
clean: clean-top
