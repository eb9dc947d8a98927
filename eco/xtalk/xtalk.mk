# Release 1.1: crosstalk ECO on the routed top of release 1.0
# The 1.0 flow builds build/mdet and build/mdet_tile as before. The ECO
# starts from the top's routed database there and builds into its own folder.
# The tile is not changed, so the top keeps the tile's released views.

XTALK := xtalk
XTALK_BUILD := build/mdet_$(XTALK)
XTALK_START_DB := $(TOP_BUILD)/eco.odb
XTALK_START_SPEF := $(TOP_BUILD)/parasitics/eco.spef
XTALK_SRAM_VIEWS := $(patsubst $(TOP_BUILD)/%,$(XTALK_BUILD)/%,$(TOP_SRAM_VIEWS) $(TOP_SRAM_TT_VIEWS))
XTALK_TILE_VIEWS := $(XTALK_BUILD)/tile_views/mdet_tile_SS_bound.lib $(XTALK_BUILD)/tile_views/mdet_tile_FF_bound.lib

# The top's floorplan reads the abstract that the tile's floorplan stage
# leaves, so the tile's placement comes first from a clean checkout.
.PHONY: xtalk-tile-views xtalk-eco xtalk-gds xtalk-equiv
xtalk-tile-views: place-tile $(XTALK_TILE_VIEWS)
xtalk-eco: place-tile $(XTALK_BUILD)/eco.odb
xtalk-gds: place-tile $(XTALK_BUILD)/final/$(TOP).gds
xtalk-equiv: $(XTALK_BUILD)/equiv/equivalent

# SRAM views by corner, as the top's stages read them
$(XTALK_BUILD)/views/%.lib: $(TOP_BUILD)/views/%.lib
	mkdir -p $(@D)
	cp $< $@

# tile views under the bound
# SS with every coupling capacitance doubled, FF with none; one corner a
# session, from the routed tile's own parasitics.
$(XTALK_BUILD)/tile_views.inputs: $(TILE_BUILD)/eco.odb $(TILE_VIEWS_DIR)/$(TILE).views.sdc $(TILE_VIEWS_DIR)/$(TILE)_SS.lib \
  $(TILE_VIEWS_DIR)/$(TILE)_FF.lib FORCE
	$(call stage_inputs,$(TILE_BUILD)/eco.odb $(TILE_VIEWS_DIR)/$(TILE).views.sdc $(TILE_VIEWS_DIR)/$(TILE)_SS.spef \
	  $(TILE_VIEWS_DIR)/$(TILE)_FF.spef flow/common/platform.tcl flow/$(TILE)/backend.tcl $(PNR_BACKEND_HOOKS) eco/xtalk/views.tcl,$(PNR_BACKEND_RUN))

$(XTALK_BUILD)/tile_views/mdet_tile_%_bound.lib: $(XTALK_BUILD)/tile_views.inputs
	@mkdir -p $(@D) $(XTALK_BUILD)/logs
	VIEW_CORNER=$(if $(filter SS,$*),ss,ff) VIEW_COUPLING=$(if $(filter SS,$*),2.0,0.0) TILE_DB=$(TILE_BUILD)/eco.odb \
	  TILE_VIEWS=$(TILE_VIEWS_DIR) VIEW_OUT=$@ FLOW_BLOCK=$(TILE) FLOW_BUILD=$(XTALK_BUILD) FLOW_SCRIPT=eco/xtalk/views.tcl \
	  $(PNR_BACKEND_RUN) > $(XTALK_BUILD)/logs/tile_views_$*.log 2>&1 || { tail -20 $(XTALK_BUILD)/logs/tile_views_$*.log; exit 1; }

# the ECO round
XTALK_ENV := TILE_LEF=$(TILE_VIEWS_DIR)/$(TILE).lef TILE_LIB_SS=$(XTALK_BUILD)/tile_views/mdet_tile_SS_bound.lib \
  TILE_LIB_FF=$(XTALK_BUILD)/tile_views/mdet_tile_FF_bound.lib ECO_START_DB=$(XTALK_START_DB) ECO_START_SPEF=$(XTALK_START_SPEF)

$(XTALK_BUILD)/eco.inputs: $(XTALK_START_DB) $(XTALK_SRAM_VIEWS) $(XTALK_TILE_VIEWS) FORCE
	$(call stage_inputs,$(XTALK_START_DB) $(XTALK_START_SPEF) $(XTALK_SRAM_VIEWS) $(XTALK_TILE_VIEWS) $(TILE_VIEWS_DIR)/$(TILE).lef \
	  $(TOP_SDC) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(TOP_BACKEND_TCL) eco/xtalk/eco.tcl,$(PNR_BACKEND_RUN))

$(XTALK_BUILD)/eco.odb: $(XTALK_BUILD)/eco.inputs
	@mkdir -p $(XTALK_BUILD)/logs
	$(XTALK_ENV) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(XTALK_BUILD) FLOW_SCRIPT=eco/xtalk/eco.tcl $(PNR_BACKEND_RUN) \
	  > $(XTALK_BUILD)/logs/eco.log 2>&1 || { tail -40 $(XTALK_BUILD)/logs/eco.log; exit 1; }
	cat $(XTALK_BUILD)/reports/xtalk_before_corners.txt $(XTALK_BUILD)/reports/xtalk_after_corners.txt

# GDS, as the release's
$(XTALK_BUILD)/gds.inputs: $(XTALK_BUILD)/eco.odb $(TILE_BUILD)/final/$(TILE).gds FORCE
	$(call stage_inputs,$(XTALK_BUILD)/eco.def flow/common/gds.py $(ASAP7_LYT) $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS),klayout)

$(XTALK_BUILD)/final/$(TOP).gds: $(XTALK_BUILD)/gds.inputs
	mkdir -p $(@D) $(XTALK_BUILD)/logs
	klayout -zz -r flow/common/gds.py -rd def_file=$(XTALK_BUILD)/eco.def -rd out=$@ -rd tech=$(ASAP7_LYT) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd layouts="$(TOP_GDS_LAYOUTS)" -rd allow_empty="fakeram.*" > $(XTALK_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(XTALK_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(XTALK_BUILD)/logs/gds.log

# equivalence of the ECO netlist with the RTL
$(XTALK_BUILD)/equiv.inputs: $(XTALK_BUILD)/eco.odb FORCE
	$(call stage_inputs,$(XTALK_BUILD)/eco.v $(TOP_RTL) $(TOP_MACRO_LIBS) tools/equiv.sh flow/common/platform.tcl,$(EQUIV_RUN) $(TOP_BLACKBOXES))

$(XTALK_BUILD)/equiv/equivalent: $(XTALK_BUILD)/equiv.inputs
	rm -f $@
	mkdir -p $(XTALK_BUILD)/logs
	EQUIV_BLACKBOXES="$(TOP_BLACKBOXES)" EQUIV_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(EQUIV_RUN) $(TOP) $(XTALK_BUILD)/eco.v $(XTALK_BUILD)/equiv $(TOP_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk,ring_clk $(TOP_RTL) > $(XTALK_BUILD)/logs/equiv.log 2>&1 \
	  || { tail -20 $(XTALK_BUILD)/logs/equiv.log; exit 1; }
	tail -1 $(XTALK_BUILD)/logs/equiv.log
	touch $@

# the project's own checks on the ECO layout
# Flat timing with every tile, the clock report over every flop, the scan
# shift through every chain and the floorplan targets, each into the ECO's
# own folder, and the equivalence above.
XTALK_CHECKS := $(XTALK_BUILD)/checks
XTALK_FLAT := FLAT_TOP_NETLIST=$(XTALK_BUILD)/eco.v FLAT_TOP_SPEF=$(XTALK_BUILD)/parasitics/eco.spef \
  FLAT_DIR=$(XTALK_CHECKS)/flat BACKEND_CHECKS=$(XTALK_CHECKS)

.PHONY: xtalk-flat-timing xtalk-scan-shift xtalk-clock-report xtalk-targets xtalk-checks
xtalk-flat-timing: $(XTALK_BUILD)/eco.odb
	$(MAKE) --no-print-directory flat-timing $(XTALK_FLAT)

xtalk-scan-shift: $(XTALK_BUILD)/eco.odb
	$(MAKE) --no-print-directory scan-shift-top BACKEND_CHECKS=$(XTALK_CHECKS) SCAN_TOP_NETLIST=$(XTALK_BUILD)/eco.v

# The clock report reads the first of the databases that it is given.
xtalk-clock-report: $(XTALK_BUILD)/eco.odb
	$(MAKE) --no-print-directory clock-report-top BACKEND_CHECKS=$(XTALK_CHECKS) TOP_BUILD=$(XTALK_BUILD)

xtalk-targets: $(XTALK_BUILD)/eco.odb
	@mkdir -p $(XTALK_CHECKS)
	@test -f $(CHECKS_BUILD)/floorplan_tile.txt || $(MAKE) --no-print-directory check-floorplan-tile
	@test -f $(CHECKS_BUILD)/floorplan_top.txt || $(MAKE) --no-print-directory check-floorplan-top
	@set -o pipefail; python3 scripts/check_targets.py --tile-def $(addprefix $(TILE_BUILD)/,$(addsuffix .def,$(TARGET_STAGES))) \
	  --top-def $(XTALK_BUILD)/eco.def --floorplan-tile $(TARGET_FLOORPLAN_TILE) --floorplan-top $(TARGET_FLOORPLAN_TOP) \
	  | tee $(XTALK_CHECKS)/targets.txt

xtalk-checks:
	@failed=; for check in xtalk-equiv xtalk-scan-shift xtalk-clock-report xtalk-targets xtalk-flat-timing; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL:$$failed"; exit 1; fi; echo "ECO CHECKS PASS"

# hand-off views of the ECO layout
# As for release 1.0: each corner's timing view in a session of its own, under
# the top's constraints without their driving cells, with the tile's views.
XTALK_HANDOFF_DIR := $(XTALK_BUILD)/handoff
XTALK_HANDOFF := $(addprefix $(XTALK_HANDOFF_DIR)/,$(TOP).lef $(TOP).v $(TOP)_SS.lib $(TOP)_TT.lib $(TOP)_FF.lib \
  $(TOP)_insertion_ss.tsv)

.PHONY: xtalk-views
xtalk-views: place-tile $(XTALK_HANDOFF)

$(XTALK_BUILD)/views.inputs: $(XTALK_BUILD)/eco.odb $(XTALK_SRAM_VIEWS) FORCE
	$(call stage_inputs,$(XTALK_BUILD)/eco.odb $(XTALK_BUILD)/parasitics/eco.spef $(XTALK_SRAM_VIEWS) constraints/mdet.func.sdc \
	  $(TOP_BACKEND_VIEWS) flow/common/platform.tcl $(PNR_BACKEND_HOOKS) flow/mdet/views.tcl flow/mdet/abstract.tcl,$(PNR_BACKEND_RUN) $(PNR_VIEWS_RUN))

$(XTALK_HANDOFF_DIR)/$(TOP).views.sdc: $(XTALK_BUILD)/views.inputs
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/mdet.func.sdc > $@

$(XTALK_HANDOFF_DIR)/$(TOP)_%.lib: $(XTALK_HANDOFF_DIR)/$(TOP).views.sdc
	@mkdir -p $(XTALK_BUILD)/logs
	$(TOP_BACKEND_ENV) VIEW_CORNER=$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$*))) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(XTALK_BUILD) \
	  FLOW_SCRIPT=flow/mdet/views.tcl $(PNR_VIEWS_RUN) > $(XTALK_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(XTALK_BUILD)/logs/views_$*.log; exit 1; }

$(XTALK_HANDOFF_DIR)/$(TOP).lef $(XTALK_HANDOFF_DIR)/$(TOP).v &: $(XTALK_BUILD)/views.inputs
	@mkdir -p $(XTALK_HANDOFF_DIR) $(XTALK_BUILD)/logs
	$(TOP_BACKEND_ENV) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(XTALK_BUILD) FLOW_SCRIPT=flow/mdet/abstract.tcl $(PNR_BACKEND_RUN) \
	  > $(XTALK_BUILD)/logs/abstract.log 2>&1 || { tail -40 $(XTALK_BUILD)/logs/abstract.log; exit 1; }

$(XTALK_HANDOFF_DIR)/$(TOP)_insertion_ss.tsv: $(XTALK_BUILD)/views.inputs
	$(MAKE) --no-print-directory xtalk-clock-report
	mkdir -p $(@D)
	cp $(XTALK_CHECKS)/clock_top/mdet_insertion_ss.tsv $@

# release 1.1 hand-off folder
# The tile's views are release 1.0's, since the ECO leaves the tile as it is.
XTALK_HANDOFF_SDC := $(XTALK_BUILD)/handoff_sdc

.PHONY: handoff-1.1
handoff-1.1:
	$(MAKE) --no-print-directory gds-tile views-tile xtalk-gds xtalk-views
	test -f $(XTALK_CHECKS)/flat/insertion_ff.tsv || $(MAKE) --no-print-directory xtalk-flat-timing
	$(MAKE) --no-print-directory handoff-sdc check-handoff-sdc handoff-tile-sdc $(XTALK_FLAT) HANDOFF_SDC_DIR=$(XTALK_HANDOFF_SDC)
	python3 scripts/handoff_package.py --release 1.1 --tile $(TILE_BUILD) --top $(XTALK_BUILD) --sdc $(XTALK_HANDOFF_SDC) \
	  --flat $(XTALK_CHECKS)/flat --out build/handoff

# sign-off of the ECO layout
# The tile's own run, on the same tile, comes first.
.PHONY: signoff-xtalk
signoff-xtalk: build/signoff/mdet_xtalk/report.json

build/signoff/mdet_xtalk/report.json: $(XTALK_BUILD)/final/$(TOP).gds $(XTALK_HANDOFF) FORCE
	test -f build/signoff/$(TILE)/report.json || $(MAKE) --no-print-directory signoff-tile
	signoff run signoff/mdet_xtalk.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mdet_xtalk

.PRECIOUS: build/signoff/mdet_xtalk/report.json

# further DRC draws
# The sign-off command's DRC judges a fifth of the die's windows in each
# draw. Four more draws of the ECO layout run side by side, three cores
# each, and the share of the die judged by them and by the sign-off run's
# own draw is summed up. Each draw holds about 4.5 GB, so they do not fit
# beside a whole sign-off run of the top.
XTALK_DRC_SEEDS := 2 3 4 5

.PHONY: xtalk-drc-draws
xtalk-drc-draws: $(XTALK_BUILD)/final/$(TOP).gds
	@for seed in $(XTALK_DRC_SEEDS); do \
	  signoff run signoff/mdet_xtalk.toml --only drc --seed $$seed -j 3 --out build/signoff/xtalk_drc_s$$seed \
	    > build/signoff/xtalk_drc_s$$seed.log 2>&1 & done; wait
	@grep -h -E '^(PASS|FAIL) +drc' $(foreach seed,$(XTALK_DRC_SEEDS),build/signoff/xtalk_drc_s$(seed).log)
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py --die 799.632 267.84 signoff=build/signoff/mdet_xtalk \
	  $(foreach seed,$(XTALK_DRC_SEEDS),seed$(seed)=build/signoff/xtalk_drc_s$(seed)) | tee build/signoff/xtalk_drc_windows.tsv
