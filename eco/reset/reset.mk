# The files of eco/reset run at commit 8244b5e (release 2.1), whose Makefile
# includes this file and whose signoff/mdet_reset.toml is eco/reset/signoff.toml
# here. Later releases build the top from rtl/, which holds the change, and
# leave them out of the build and CI.
#
# Release 2.1: the core reset copies from one synchronizer, as a metal-only
# ECO on release 2.0's routed top
# The 2.0 flow builds build/mdet and build/mdet_tile from the committed
# sources as before. The RTL change is a patch that is applied to a copy of
# rtl/, and the ECO starts from the top's routed database and builds into a
# folder of its own. The tile is not changed, so the top keeps its views.

RESET_BUILD := build/mdet_reset
RESET_RTL_DIR := $(RESET_BUILD)/rtl
RESET_PATCH := eco/reset/rtl.patch
RESET_RTL_FILES := $(sort $(wildcard rtl/*.sv))
RESET_TOP_RTL := $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(TOP_RTL))
RESET_ALL_RTL := $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(ALL_RTL))
RESET_START := eco/reset/release-2.0.sha256
RESET_START_DB := $(TOP_BUILD)/eco.odb
RESET_START_SPEF := $(TOP_BUILD)/parasitics/eco.spef
RESET_SRAM_VIEWS := $(patsubst $(TOP_BUILD)/%,$(RESET_BUILD)/%,$(TOP_SRAM_VIEWS) $(TOP_SRAM_TT_VIEWS))

.PHONY: reset-rtl synth-reset reset-eco reset-gds reset-equiv reset-paths reset-views

reset-rtl: $(RESET_RTL_DIR)/applied $(RESET_BUILD)/design.json
synth-reset: $(RESET_BUILD)/synth/$(TOP).v
reset-eco: place-tile $(RESET_BUILD)/eco.odb
reset-gds: place-tile $(RESET_BUILD)/final/$(TOP).gds
reset-equiv: $(RESET_BUILD)/equiv/equivalent
reset-paths: $(RESET_BUILD)/reports/reset_paths_func.txt $(RESET_BUILD)/reports/reset_paths_shift.txt

# release 2.1's RTL and bench
# Copies of rtl/ and of the top's bench with the patches applied, and
# design.json naming the copies. The bench's patch moves its reset window to
# the third edge after the pin.
RESET_BENCH_PATCH := eco/reset/bench.patch
RESET_TB := $(RESET_BUILD)/tb/mdet_tb.sv

$(RESET_BUILD)/rtl.inputs: FORCE
	$(call stage_inputs,$(RESET_RTL_FILES) tb/mdet_tb.sv $(RESET_PATCH) $(RESET_BENCH_PATCH),patch -p1)

$(RESET_RTL_DIR)/applied: $(RESET_BUILD)/rtl.inputs
	rm -rf $(RESET_RTL_DIR) $(RESET_BUILD)/tb $(RESET_BUILD)/patched
	mkdir -p $(RESET_BUILD)/patched/tb
	cp -r rtl $(RESET_BUILD)/patched/rtl
	cp tb/mdet_tb.sv $(RESET_BUILD)/patched/tb/
	patch -p1 -s -d $(RESET_BUILD)/patched --no-backup-if-mismatch < $(RESET_PATCH)
	patch -p1 -s -d $(RESET_BUILD)/patched --no-backup-if-mismatch < $(RESET_BENCH_PATCH)
	[ "$$(cd rtl && ls)" = "$$(cd $(RESET_BUILD)/patched/rtl && ls)" ] || { echo "$(RESET_PATCH) changes the list of sources"; exit 1; }
	mv $(RESET_BUILD)/patched/rtl $(RESET_RTL_DIR)
	mv $(RESET_BUILD)/patched/tb $(RESET_BUILD)/tb
	rmdir $(RESET_BUILD)/patched
	touch $@

$(RESET_BUILD)/design.json: design.json $(RESET_RTL_DIR)/applied
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[2] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[3] if name == "tb/mdet_tb.sv" else name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(RESET_RTL_DIR) $(RESET_TB)

# synthesis of release 2.1's RTL, which the equivalence checks compare with
$(RESET_BUILD)/synth.inputs: $(RESET_RTL_DIR)/applied FORCE
	$(call stage_inputs,$(RESET_TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl flow/common/platform.tcl,$(SYNTH_RUN) aim $(TOP_SYNTH_AIM) $(TOP_BLACKBOXES))

$(RESET_BUILD)/synth/$(TOP).v: $(RESET_BUILD)/synth.inputs
	rm -rf $(RESET_BUILD)/synth
	mkdir -p $(RESET_BUILD)/synth $(RESET_BUILD)/logs
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_AIM=$(TOP_SYNTH_AIM) \
	  $(SYNTH_RUN) $(TOP) $(RESET_BUILD)/synth constraints/mdet.func.sdc $(TOOL_THREADS) $(RESET_TOP_RTL) \
	  > $(RESET_BUILD)/logs/synth.log 2>&1 || { tail -40 $(RESET_BUILD)/logs/synth.log; exit 1; }
	cat $(RESET_BUILD)/synth/synth_cells.txt

# The netlist that the sign-off command's equivalence check compares with
# the ECO's: release 2.0's synthesized netlist with the reset unit's cells
# from release 2.1's synthesis. The whole resynthesis restructures units
# whose RTL did not change (the rotator 9,058 -> 8,910 cells), and the check
# left 130 registers of the vectoring unit undecided against it.
RESET_SPLICED := $(RESET_BUILD)/synth_spliced/$(TOP).v

$(RESET_SPLICED): $(TOP_BUILD)/synth/$(TOP).v $(RESET_BUILD)/synth/$(TOP).v eco/reset/splice_unit.py
	mkdir -p $(@D)
	python3 eco/reset/splice_unit.py --base $(TOP_BUILD)/synth/$(TOP).v --new $(RESET_BUILD)/synth/$(TOP).v \
	  --unit u_core_reset --out $@

# SRAM views by corner, as the top's stages read them
$(RESET_BUILD)/views/%.lib: $(TOP_BUILD)/views/%.lib
	mkdir -p $(@D)
	cp $< $@

# the ECO
# It starts only from release 2.0's own files, which it checks first.
$(RESET_BUILD)/eco.inputs: $(RESET_START_DB) $(RESET_SRAM_VIEWS) $(TOP_BACKEND_VIEWS) FORCE
	$(call stage_inputs,$(RESET_START) $(RESET_START_DB) $(RESET_START_SPEF) $(RESET_SRAM_VIEWS) $(TOP_BACKEND_VIEWS) \
	  $(TOP_TILE_INSERTION) $(TOP_SDC) $(COMMON_TCL) $(PNR_BACKEND_HOOKS) $(PNR_REPORT_HOOKS) $(TOP_BACKEND_TCL) eco/reset/start.tcl eco/reset/eco.tcl,$(PNR_BACKEND_RUN) $(PNR_REPORT_RUN))

$(RESET_BUILD)/eco.odb: $(RESET_BUILD)/eco.inputs
	@mkdir -p $(RESET_BUILD)/logs
	sha256sum --quiet -c $(RESET_START)
	$(TOP_BACKEND_ENV) ECO_START_DB=$(RESET_START_DB) ECO_START_SPEF=$(RESET_START_SPEF) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(RESET_BUILD) \
	  FLOW_SCRIPT=eco/reset/start.tcl $(PNR_REPORT_RUN) > $(RESET_BUILD)/logs/start.log 2>&1 \
	  || { tail -40 $(RESET_BUILD)/logs/start.log; exit 1; }
	$(TOP_BACKEND_ENV) ECO_START_DB=$(RESET_START_DB) ECO_START_SPEF=$(RESET_START_SPEF) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(RESET_BUILD) \
	  FLOW_SCRIPT=eco/reset/eco.tcl $(PNR_BACKEND_RUN) > $(RESET_BUILD)/logs/eco.log 2>&1 \
	  || { tail -40 $(RESET_BUILD)/logs/eco.log; exit 1; }
	cat $(RESET_BUILD)/reports/reset_spread.txt $(RESET_BUILD)/reports/reset_nets.txt \
	  $(RESET_BUILD)/reports/reset_before_corners.txt $(RESET_BUILD)/reports/eco_corners.txt

# the reset nets in both modes
$(RESET_BUILD)/reports/reset_paths_%.txt: $(RESET_BUILD)/eco.odb eco/reset/reset_paths.tcl $(PNR_REPORT_HOOKS)
	$(TOP_BACKEND_ENV) PATH_MODE=$* FLOW_BLOCK=$(TOP) FLOW_BUILD=$(RESET_BUILD) FLOW_SCRIPT=eco/reset/reset_paths.tcl \
	  $(PNR_REPORT_RUN) > $(RESET_BUILD)/logs/reset_paths_$*.log 2>&1 || { tail -20 $(RESET_BUILD)/logs/reset_paths_$*.log; exit 1; }
	cat $@

# GDS, as the release's
$(RESET_BUILD)/gds.inputs: $(RESET_BUILD)/eco.odb $(TILE_BUILD)/final/$(TILE).gds FORCE
	$(call stage_inputs,$(RESET_BUILD)/eco.def flow/common/gds.py $(ASAP7_LYT) $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS),klayout)

$(RESET_BUILD)/final/$(TOP).gds: $(RESET_BUILD)/gds.inputs
	mkdir -p $(@D) $(RESET_BUILD)/logs
	klayout -zz -r flow/common/gds.py -rd def_file=$(RESET_BUILD)/eco.def -rd out=$@ -rd tech=$(ASAP7_LYT) \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd layouts="$(TOP_GDS_LAYOUTS)" -rd allow_empty="fakeram.*" > $(RESET_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(RESET_BUILD)/logs/gds.log

# equivalence of the ECO netlist with release 2.1's RTL
# The search is guided by release 2.0's synthesis, whose cell names the ECO
# netlist keeps. Guided by release 2.1's, it had not ended after 10 minutes.
$(RESET_BUILD)/equiv.inputs: $(RESET_BUILD)/eco.odb $(RESET_BUILD)/synth/$(TOP).v FORCE
	$(call stage_inputs,$(RESET_BUILD)/eco.v $(RESET_TOP_RTL) $(TOP_BUILD)/synth/$(TOP).v $(TOP_MACRO_LIBS) tools/equiv.sh scripts/strip_spares.py \
	  flow/common/platform.tcl,$(EQUIV_RUN) $(TOP_BLACKBOXES))

$(RESET_BUILD)/equiv/equivalent: $(RESET_BUILD)/equiv.inputs
	rm -f $@
	mkdir -p $(RESET_BUILD)/logs
	python3 scripts/strip_spares.py $(RESET_BUILD)/eco.v $(RESET_BUILD)/eco.nospares.v
	EQUIV_BLACKBOXES="$(TOP_BLACKBOXES)" EQUIV_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(EQUIV_RUN) $(TOP) $(RESET_BUILD)/eco.nospares.v $(RESET_BUILD)/equiv $(TOP_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk,ring_clk $(RESET_TOP_RTL) > $(RESET_BUILD)/logs/equiv.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/equiv.log; exit 1; }
	tail -1 $(RESET_BUILD)/logs/equiv.log
	touch $@

# Both synthesized netlists of release 2.1, the whole resynthesis and the
# spliced one, against release 2.1's RTL, each guided by the synthesis that
# its cells come from.
.PHONY: reset-equiv-synth
reset-equiv-synth: $(RESET_BUILD)/synth/$(TOP).v $(RESET_SPLICED)
	@mkdir -p $(RESET_BUILD)/logs
	EQUIV_BLACKBOXES="$(TOP_BLACKBOXES)" EQUIV_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(EQUIV_RUN) $(TOP) $(RESET_BUILD)/synth/$(TOP).v $(RESET_BUILD)/equiv_synth $(RESET_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk,ring_clk $(RESET_TOP_RTL) > $(RESET_BUILD)/logs/equiv_synth.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/equiv_synth.log; exit 1; }
	tail -1 $(RESET_BUILD)/logs/equiv_synth.log
	EQUIV_BLACKBOXES="$(TOP_BLACKBOXES)" EQUIV_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  $(EQUIV_RUN) $(TOP) $(RESET_SPLICED) $(RESET_BUILD)/equiv_spliced $(TOP_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk,ring_clk $(RESET_TOP_RTL) > $(RESET_BUILD)/logs/equiv_spliced.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/equiv_spliced.log; exit 1; }
	tail -1 $(RESET_BUILD)/logs/equiv_spliced.log

# the project's own checks on the ECO layout
# Flat timing with every tile, the clock report over every flop, the scan
# shift through every chain, the targets and the spare cells, each into the
# ECO's own folder, the four-state reset check and the top's bench in four
# states on release 2.1's RTL, and the equivalence above.
RESET_CHECKS := $(RESET_BUILD)/checks
RESET_FLAT := FLAT_TOP_NETLIST=$(RESET_BUILD)/eco.v FLAT_TOP_SPEF=$(RESET_BUILD)/parasitics/eco.spef \
  FLAT_DIR=$(RESET_CHECKS)/flat BACKEND_CHECKS=$(RESET_CHECKS)
RESET_BENCH4_SWAP := $(foreach file,mdet.sv mdet_reset_sync.sv,rtl/$(file)=$(RESET_RTL_DIR)/$(file)) tb/mdet_tb.sv=$(RESET_TB)

.PHONY: reset-flat-timing reset-scan-shift reset-clock-report reset-targets reset-spares reset-xcheck reset-bench-four-state
.PHONY: reset-checks
reset-flat-timing: $(RESET_BUILD)/eco.odb
	$(MAKE) --no-print-directory flat-timing $(RESET_FLAT)

reset-scan-shift: $(RESET_BUILD)/eco.odb
	$(MAKE) --no-print-directory scan-shift-top BACKEND_CHECKS=$(RESET_CHECKS) SCAN_TOP_NETLIST=$(RESET_BUILD)/eco.v

# The clock report reads the first of the databases that it is given.
reset-clock-report: $(RESET_BUILD)/eco.odb
	$(MAKE) --no-print-directory clock-report-top BACKEND_CHECKS=$(RESET_CHECKS) TOP_BUILD=$(RESET_BUILD)

reset-targets: $(RESET_BUILD)/eco.odb
	@mkdir -p $(RESET_CHECKS)
	@test -f $(CHECKS_BUILD)/floorplan_tile.txt || $(MAKE) --no-print-directory check-floorplan-tile
	@test -f $(CHECKS_BUILD)/floorplan_top.txt || $(MAKE) --no-print-directory check-floorplan-top
	@set -o pipefail; python3 scripts/check_targets.py --tile-def $(addprefix $(TILE_BUILD)/,$(addsuffix .def,$(TARGET_STAGES))) \
	  --top-def $(RESET_BUILD)/eco.def --floorplan-tile $(TARGET_FLOORPLAN_TILE) --floorplan-top $(TARGET_FLOORPLAN_TOP) \
	  $(TARGET_LEFS) | tee $(RESET_CHECKS)/targets.txt

# The spares that the ECO used are marked in the map, and the check holds
# every other spare to its rules.
reset-spares: $(RESET_BUILD)/eco.odb
	@mkdir -p $(RESET_CHECKS)
	@python3 scripts/check_spares.py mdet $(RESET_BUILD)/eco.def $(SPARE_TOP_LEFS) --used $(RESET_BUILD)/reports/spares_used.tsv \
	  --write-map $(RESET_BUILD)/spares.tsv > $(RESET_CHECKS)/spares.txt || { cat $(RESET_CHECKS)/spares.txt; exit 1; }
	@grep -E '^(PASS spare coverage|PASS spares used|SPARES)' $(RESET_CHECKS)/spares.txt

# Without the list of used cells, the tie that the ECO took must fail the
# wiring rule.
.PHONY: check-faults-reset-spares reset-handoff-sdc
check-faults-reset-spares: $(RESET_BUILD)/eco.odb
	@mkdir -p $(RESET_CHECKS)
	$(call fault_caught,reset_spares_unlisted,$(RESET_CHECKS)/spares_unlisted.txt,^FAIL spare inputs tied,\
	  python3 scripts/check_spares.py mdet $(RESET_BUILD)/eco.def $(SPARE_TOP_LEFS) > $(RESET_CHECKS)/spares_unlisted.txt)

# the hand-off SDC of the ECO layout and its read-back against flat timing
reset-handoff-sdc: $(RESET_BUILD)/eco.odb
	@test -f $(RESET_CHECKS)/flat/insertion_ff.tsv || $(MAKE) --no-print-directory reset-flat-timing
	$(MAKE) --no-print-directory handoff-sdc check-handoff-sdc $(RESET_FLAT) HANDOFF_SDC_DIR=$(RESET_HANDOFF_SDC) \
	  HANDOFF_SDC_WORK=$(RESET_CHECKS)/handoff_sdc

# the top's bench at three tiles per orientation, on release 2.1's RTL
.PHONY: reset-tiles3
reset-tiles3: $(RESET_BUILD)/design.json
	$(MAKE) --no-print-directory bench-tiles3 TILES3_DESIGN=$(RESET_BUILD)/design.json \
	  TILES3_PACKAGE=$(RESET_RTL_DIR)/mdet_pkg.sv TILES3_BUILD=$(RESET_CHECKS)/tiles3

reset-xcheck: $(RESET_RTL_DIR)/applied
	$(MAKE) --no-print-directory xcheck-top ALL_RTL="$(RESET_ALL_RTL)" CHECKS_BUILD=$(RESET_CHECKS)

reset-bench-four-state: $(RESET_RTL_DIR)/applied
	$(MAKE) --no-print-directory bench-four-state BENCH4_SWAP="$(RESET_BENCH4_SWAP)" BENCH4_BUILD=$(RESET_CHECKS)/bench_four_state

RESET_OWN_CHECKS := reset-equiv reset-equiv-synth reset-paths reset-scan-shift reset-clock-report reset-targets reset-spares reset-flat-timing \
  reset-xcheck reset-bench-four-state reset-tiles3

reset-checks:
	@failed=; for check in $(RESET_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL:$$failed"; exit 1; fi; echo "ECO CHECKS PASS"

# hand-off views of the ECO layout
# As for release 2.0: each corner's timing view in a session of its own, under
# the top's constraints without their driving cells, with the tile's views.
RESET_HANDOFF_DIR := $(RESET_BUILD)/handoff
RESET_HANDOFF := $(addprefix $(RESET_HANDOFF_DIR)/,$(TOP).lef $(TOP).v $(TOP)_SS.lib $(TOP)_TT.lib $(TOP)_FF.lib \
  $(TOP)_insertion_ss.tsv)

reset-views: place-tile $(RESET_HANDOFF)

$(RESET_BUILD)/views.inputs: $(RESET_BUILD)/eco.odb $(RESET_SRAM_VIEWS) FORCE
	$(call stage_inputs,$(RESET_BUILD)/eco.odb $(RESET_BUILD)/parasitics/eco.spef $(RESET_SRAM_VIEWS) constraints/mdet.func.sdc \
	  $(TOP_BACKEND_VIEWS) flow/common/platform.tcl $(PNR_BACKEND_HOOKS) flow/mdet/views.tcl flow/mdet/abstract.tcl,$(PNR_BACKEND_RUN) $(PNR_VIEWS_RUN))

$(RESET_HANDOFF_DIR)/$(TOP).views.sdc: $(RESET_BUILD)/views.inputs
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/mdet.func.sdc > $@

$(RESET_HANDOFF_DIR)/$(TOP)_%.lib: $(RESET_HANDOFF_DIR)/$(TOP).views.sdc
	@mkdir -p $(RESET_BUILD)/logs
	$(TOP_BACKEND_ENV) VIEW_CORNER=$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$*))) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(RESET_BUILD) \
	  FLOW_SCRIPT=flow/mdet/views.tcl $(PNR_VIEWS_RUN) > $(RESET_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/views_$*.log; exit 1; }

$(RESET_HANDOFF_DIR)/$(TOP).lef $(RESET_HANDOFF_DIR)/$(TOP).v &: $(RESET_BUILD)/views.inputs
	@mkdir -p $(RESET_HANDOFF_DIR) $(RESET_BUILD)/logs
	$(TOP_BACKEND_ENV) FLOW_BLOCK=$(TOP) FLOW_BUILD=$(RESET_BUILD) FLOW_SCRIPT=flow/mdet/abstract.tcl $(PNR_BACKEND_RUN) \
	  > $(RESET_BUILD)/logs/abstract.log 2>&1 || { tail -40 $(RESET_BUILD)/logs/abstract.log; exit 1; }

$(RESET_HANDOFF_DIR)/$(TOP)_insertion_ss.tsv: $(RESET_BUILD)/views.inputs
	$(MAKE) --no-print-directory reset-clock-report
	mkdir -p $(@D)
	cp $(RESET_CHECKS)/clock_top/mdet_insertion_ss.tsv $@

# release 2.1 hand-off folder
# The tile's views are release 2.0's, since the ECO leaves the tile as it is.
RESET_HANDOFF_SDC := $(RESET_BUILD)/handoff_sdc

.PHONY: handoff-2.1
handoff-2.1:
	$(MAKE) --no-print-directory gds-tile views-tile reset-gds reset-views
	test -f $(RESET_CHECKS)/flat/insertion_ff.tsv || $(MAKE) --no-print-directory reset-flat-timing
	$(MAKE) --no-print-directory reset-handoff-sdc
	$(MAKE) --no-print-directory handoff-tile-sdc $(RESET_FLAT) HANDOFF_SDC_DIR=$(RESET_HANDOFF_SDC)
	$(call spare_check,mdet_tile,$(TILE_BUILD)/eco.def,$(SPARE_TILE_LEFS),$(TILE_BUILD)/spares)
	$(MAKE) --no-print-directory reset-spares
	python3 scripts/handoff_package.py --release 2.1 --tile $(TILE_BUILD) --top $(RESET_BUILD) --sdc $(RESET_HANDOFF_SDC) \
	  --flat $(RESET_CHECKS)/flat --out build/handoff

# sign-off of the ECO layout
# The tile's own run, on the same tile, comes first.
.PHONY: signoff-reset
signoff-reset: build/signoff/mdet_reset/report.json

build/signoff/mdet_reset/report.json: $(RESET_BUILD)/final/$(TOP).gds $(RESET_HANDOFF) $(RESET_BUILD)/design.json \
  $(RESET_SPLICED) FORCE
	test -f build/signoff/$(TILE)/report.json || $(MAKE) --no-print-directory signoff-tile
	signoff run signoff/mdet_reset.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mdet_reset

.PRECIOUS: build/signoff/mdet_reset/report.json
