# Project checks and CI

CHECKS_BUILD := build/checks

# CI has its machine to itself, so its sign-off runs take more cores than a
# run beside other work does.
CHECK_JOBS := $(if $(CI),12,4)

ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(sort $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef))
SRAM_LEFS = $(ASAP7_LEF_DIR)/fakeram7_64x256.lef $(ASAP7_LEF_DIR)/fakeram_256x128.lef
TILE_SETTINGS = $(sort $(wildcard flow/common/*.tcl flow/mdet_tile/*.tcl))
TOP_SETTINGS = $(sort $(wildcard flow/common/*.tcl flow/mdet/*.tcl))

.PHONY: check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top
.PHONY: xcheck xcheck-tile xcheck-top check-faults check-faults-tile check-faults-top
.PHONY: ci ci-model ci-signoff-tile ci-signoff-top ci-equiv-tile ci-early-tile ci-early-top

# $(call run_check,LOG,COMMAND)
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(2) | tee $(CHECKS_BUILD)/$(1)
endef

# floorplan and scan targets
check-floorplan-tile: gpl-tile
	$(call run_check,floorplan_tile.txt,python3 scripts/check_floorplan.py mdet_tile $(TILE_BUILD)/gpl.def $(CELL_LEFS) $(TILE_SETTINGS))

check-floorplan-top: floorplan-top
	$(call run_check,floorplan_top.txt,python3 scripts/check_floorplan.py mdet $(TOP_BUILD)/floorplan.def \
	  $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF) $(TOP_SETTINGS))

check-scan-tile: gpl-tile
	$(call run_check,scan_tile.txt,python3 scripts/check_scan.py mdet_tile $(TILE_BUILD)/gpl.def)

# The tile's chains count at the top with the lengths of its stitched DEF.
check-scan-top: gpl-top gpl-tile
	$(call run_check,scan_top.txt,python3 scripts/check_scan.py mdet $(TOP_BUILD)/gpl.def $(TILE_BUILD)/gpl.def)

# each check must fail on its bad inputs
check-faults: check-faults-tile check-faults-top

check-faults-tile: gpl-tile floorplan-tile
	$(call run_check,faults_tile.txt,python3 tests/faults/faults.py mdet_tile $(TILE_BUILD)/gpl.def \
	  $(CHECKS_BUILD)/faults/mdet_tile --unstitched $(TILE_BUILD)/floorplan.def $(CELL_LEFS) $(TILE_SETTINGS))

check-faults-top: floorplan-top
	$(call run_check,faults_top.txt,python3 tests/faults/faults.py mdet $(TOP_BUILD)/floorplan.def \
	  $(CHECKS_BUILD)/faults/mdet $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF) $(TOP_SETTINGS))

# four-state reset checks
XCHECK_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv))
ALL_RTL = rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The simulator's exit code alone is not enough, since a bench that stops
# early exits cleanly too.
# $(call run_xcheck,BENCH,FILES)
define run_xcheck
	@mkdir -p $(CHECKS_BUILD)
	$(SIM_RUN) --top $(1) $(2) $(XCHECK_MODELS) tests/xcheck/$(1).sv > $(CHECKS_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/$(1).log; exit 1; }
	@grep -x 'XCHECK PASS' $(CHECKS_BUILD)/$(1).log || { tail -20 $(CHECKS_BUILD)/$(1).log; exit 1; }
endef

xcheck: xcheck-tile xcheck-top

xcheck-tile:
	$(call run_xcheck,mdet_tile_xcheck_tb,$(TILE_RTL))

xcheck-top:
	$(call run_xcheck,mdet_xcheck_tb,$(ALL_RTL))

# CI
ci-model:
	python3 model/test_model.py

ci-signoff-tile:
	signoff run signoff/mdet_tile.toml -j $(CHECK_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_mdet_tile

ci-signoff-top:
	signoff run signoff/mdet.toml -j $(CHECK_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_mdet

ci-equiv-tile: gpl-tile
	$(MAKE) --no-print-directory equiv-tile TILE_EQUIV_STAGE=gpl

ci-early-tile: gpl-tile
	signoff run signoff/mdet_tile.toml -j $(CHECK_JOBS) --early $(TILE_BUILD)/gpl.def --out build/signoff/ci_mdet_tile_early

ci-early-top: synth-top
	signoff run signoff/mdet.toml -j $(CHECK_JOBS) --early $(TOP_BUILD)/synth/$(TOP).v --out build/signoff/ci_mdet_early

# Cheap pieces come first, so that a broken model or bench shows within minutes.
ci: ci-model xcheck-tile xcheck-top \
  gpl-tile check-floorplan-tile check-scan-tile check-faults-tile ci-equiv-tile ci-early-tile \
  synth-top ci-early-top \
  ci-signoff-tile ci-signoff-top
