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
.PHONY: bench-four-state check-faults-bench check-faults-ports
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

# spare cells
# Each level's check writes its spare map beside its output. The bad input is
# the map without its first group, which must leave rows out of reach.
SPARE_TILE_DEF ?= $(TILE_BUILD)/gpl.def
SPARE_TOP_DEF ?= $(TOP_BUILD)/gpl.def
SPARE_TILE_LEFS = $(CELL_LEFS)
SPARE_TOP_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)

# $(call spare_check,LEVEL,DEF,LEFS,OUT): the check's output into OUT.txt and the map into OUT.tsv
spare_check = python3 scripts/check_spares.py $(1) $(2) $(3) --write-map $(4).tsv > $(4).txt \
  || { cat $(4).txt; exit 1; }; grep -E '^(PASS spare coverage|SPARES)' $(4).txt

.PHONY: check-spares-tile check-spares-top check-faults-spares-tile check-faults-spares-top
check-spares-tile: gpl-tile
	@mkdir -p $(CHECKS_BUILD)
	@$(call spare_check,mdet_tile,$(SPARE_TILE_DEF),$(SPARE_TILE_LEFS),$(CHECKS_BUILD)/spares_tile)

check-spares-top: gpl-top
	@mkdir -p $(CHECKS_BUILD)
	@$(call spare_check,mdet,$(SPARE_TOP_DEF),$(SPARE_TOP_LEFS),$(CHECKS_BUILD)/spares_top)

# $(call spare_fault,LEVEL,DEF,LEFS,NAME)
define spare_fault
	@mkdir -p $(CHECKS_BUILD)/faults/spares
	@group=$$(awk -F'\t' '$$2 ~ /^spare_/ { print $$2; exit }' $(CHECKS_BUILD)/$(4).tsv); \
	  test -n "$$group" || { echo "MISSED $(4)_group_removed: no group in $(CHECKS_BUILD)/$(4).tsv"; exit 1; }; \
	  awk -F'\t' -v group=$$group '$$2 != group' $(CHECKS_BUILD)/$(4).tsv > $(CHECKS_BUILD)/faults/spares/$(4)_group_removed.tsv; \
	  echo "$(4)_group_removed.tsv: the map without $$group"
	$(call fault_caught,$(4)_group_removed,$(CHECKS_BUILD)/faults/spares/$(4)_group_removed.txt,^FAIL spare coverage,\
	  python3 scripts/check_spares.py $(1) $(2) $(3) --map $(CHECKS_BUILD)/faults/spares/$(4)_group_removed.tsv \
	  > $(CHECKS_BUILD)/faults/spares/$(4)_group_removed.txt)
endef

check-faults-spares-tile: check-spares-tile
	$(call spare_fault,mdet_tile,$(SPARE_TILE_DEF),$(SPARE_TILE_LEFS),spares_tile)

check-faults-spares-top: check-spares-top
	$(call spare_fault,mdet,$(SPARE_TOP_DEF),$(SPARE_TOP_LEFS),spares_top)

# each check must fail on its bad inputs
check-faults: check-faults-tile check-faults-top check-faults-bench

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

# the top's bench in four states
# Every run of design.json's bench on its RTL, and every run of the extra
# benches of signoff/mdet.toml, in the simulator's four states.
# The sign-off command runs the bench in two states, where a register that
# no reset reaches starts known; here it stays unknown until it is written.
# A run passes only on a clean exit with the bench's pass line; a crash, a
# missing line or a run past design.json's seconds fails.
BENCH4_BUILD = $(CHECKS_BUILD)/bench_four_state
BENCH4_MODELS = $(XCHECK_MODELS)
# OLD=NEW swaps in design.json's RTL and bench files, for the bad copies
BENCH4_SWAP =
# the runs' plusargs, one word each; every run when empty
BENCH4_ONLY =

# design.json's bench as lines: top, timescale and seconds, the files, then
# the plusargs of one run a line. An extra bench must be the same bench, so
# that its runs add to the list.
define BENCH4_SPEC
import json, sys, tomllib
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + bench["files"]
runs = list(bench["plusargs"])
for extra in tomllib.load(open("signoff/mdet.toml", "rb")).get("extra_bench", []):
    if (extra["top"], extra["files"], extra.get("timescale", bench["timescale"])) != (bench["top"], bench["files"], bench["timescale"]):
        sys.exit("an extra bench of signoff/mdet.toml is not design.json's bench")
    runs += extra["plusargs"]
for swap in sys.argv[1].split():
    old, new = swap.split("=")
    if old not in files:
        sys.exit(f"{old} is not among design.json's RTL and bench files")
    files[files.index(old)] = new
pick = sys.argv[2].split()
missing = [run for run in pick if run not in runs]
if missing or not runs:
    sys.exit(f"not a run of the bench: {' '.join(missing)}" if missing else "no bench runs in design.json")
print(bench["top"], bench["timescale"], bench["seconds"])
print(" ".join(files))
print("\n".join(run for run in runs if not pick or run in pick))
endef

bench-four-state: export BENCH4_SPEC_PY = $(value BENCH4_SPEC)
bench-four-state:
	@rm -rf $(BENCH4_BUILD)
	@mkdir -p $(BENCH4_BUILD)
	@set -o pipefail; { \
	  spec=$$(python3 -c "$$BENCH4_SPEC_PY" "$(BENCH4_SWAP)" "$(BENCH4_ONLY)" 2>&1) \
	    || { echo "BENCH FOUR-STATE FAIL: $$spec"; exit 1; }; \
	  read -r top timescale seconds <<< "$$(sed -n 1p <<< "$$spec")"; \
	  files=$$(sed -n 2p <<< "$$spec"); \
	  count=0; passed=0; begin=$$EPOCHREALTIME; \
	  while IFS= read -r run; do \
	    count=$$((count + 1)); log=$(BENCH4_BUILD)/run_$$count.log; start=$$EPOCHREALTIME; \
	    timeout -k 10 $$seconds $(SIM_RUN) $(SIM_TIMESCALE) $$timescale --top $$top $$files $(BENCH4_MODELS) $$run \
	      > $$log 2>&1; status=$$?; \
	    took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$start }"); \
	    if [ $$status = 0 ] && grep -qx 'BENCH PASS' $$log; then \
	      figures=$$(grep -E '^FIGURE ' $$log | cut -d' ' -f2,3 | paste -sd, - | sed 's/,/, /g'); \
	      passed=$$((passed + 1)); echo "PASS $$run ($$took)$${figures:+: $$figures}"; \
	    elif [ $$status = 124 ] || [ $$status = 137 ]; then \
	      echo "FAIL $$run: no end within $$seconds s"; \
	    else \
	      why=$$(grep -m1 -iE '^(error|fatal)' $$log || tail -1 $$log); \
	      [ $$status = 0 ] && why="no BENCH PASS line$${why:+; last line: $$why}"; \
	      echo "FAIL $$run ($$took, exit $$status): $${why:-no output}" | cut -c1-200; \
	    fi; \
	  done < <(sed -n '3,$$p' <<< "$$spec"); \
	  took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$begin }"); \
	  if [ $$count -gt 0 ] && [ $$passed = $$count ]; then echo "BENCH FOUR-STATE PASS: $$count of $$count runs ($$took)"; \
	  else echo "BENCH FOUR-STATE FAIL: $$passed of $$count runs passed ($$took)"; exit 1; fi; \
	} | tee $(BENCH4_BUILD)/summary.txt

# A copy of the top with one tile never reset, the mutant that survives the
# sign-off command's two-state mutant check, must fail every run it makes on
# unknown LLRs, and the design must pass the same runs.
BENCH_FAULTS = $(CHECKS_BUILD)/faults/bench
BENCH_FAULT_RUNS = +test=back_to_back +test=qam16
BENCH_FAULT_RTL = $(BENCH_FAULTS)/mdet_tile_reset_stuck.sv

check-faults-bench:
	@rm -rf $(BENCH_FAULTS)
	@mkdir -p $(BENCH_FAULTS)
	@set -o pipefail; python3 tests/faults/tile_reset_stuck.py rtl/mdet.sv $(BENCH_FAULT_RTL) | tee $(BENCH_FAULTS)/summary.txt
	@set -o pipefail; { \
	  if $(MAKE) --no-print-directory bench-four-state BENCH4_ONLY="$(BENCH_FAULT_RUNS)" BENCH4_BUILD=$(BENCH_FAULTS)/good \
	    > $(BENCH_FAULTS)/good.txt 2>&1; then echo "good RTL passes: $$(tail -1 $(BENCH_FAULTS)/good.txt)"; \
	  else cat $(BENCH_FAULTS)/good.txt; echo "BENCH FAULTS FAIL: the good RTL fails"; exit 1; fi; \
	  if $(MAKE) --no-print-directory bench-four-state BENCH4_ONLY="$(BENCH_FAULT_RUNS)" BENCH4_BUILD=$(BENCH_FAULTS)/stuck \
	    BENCH4_SWAP=rtl/mdet.sv=$(BENCH_FAULT_RTL) > $(BENCH_FAULTS)/stuck.txt 2>&1; then \
	    cat $(BENCH_FAULTS)/stuck.txt; echo "MISSED tile_reset_stuck: the check passed"; exit 1; fi; \
	  runs=$(words $(BENCH_FAULT_RUNS)); \
	  unknown=$$(grep -cE '^FAIL .*LLR mismatch: B[0-9]+ got x' $(BENCH_FAULTS)/stuck.txt); \
	  if [ "$$unknown" != $$runs ]; then cat $(BENCH_FAULTS)/stuck.txt; \
	    echo "MISSED tile_reset_stuck: $$unknown of $$runs runs fail on unknown LLRs"; exit 1; fi; \
	  first=$$(grep -m1 -oE 'pair [0-9]+ \(index [0-9]+\): LLR mismatch: B[0-9]+ got x expected -?[0-9]+' $(BENCH_FAULTS)/stuck.txt); \
	  echo "caught tile_reset_stuck: $$unknown of $$runs runs fail on unknown LLRs, first $$first"; \
	} | tee -a $(BENCH_FAULTS)/summary.txt

# Bad copies of the core's port logic (tests/faults/port_faults.py), each of
# which must fail its run of the bench with its own message; the design must
# pass the same runs.
PORT_FAULTS = $(CHECKS_BUILD)/faults/ports

check-faults-ports:
	@rm -rf $(PORT_FAULTS)
	@mkdir -p $(PORT_FAULTS)
	@set -o pipefail; python3 tests/faults/port_faults.py rtl $(PORT_FAULTS)/rtl | tee $(PORT_FAULTS)/summary.txt
	@set -o pipefail; { \
	  runs=$$(cut -f3 $(PORT_FAULTS)/rtl/faults.txt | sort -u | tr '\n' ' '); \
	  if $(MAKE) --no-print-directory bench-four-state BENCH4_ONLY="$$runs" BENCH4_BUILD=$(PORT_FAULTS)/good \
	    > $(PORT_FAULTS)/good.txt 2>&1; then echo "good RTL passes: $$(tail -1 $(PORT_FAULTS)/good.txt)"; \
	  else cat $(PORT_FAULTS)/good.txt; echo "PORT FAULTS FAIL: the good RTL fails"; exit 1; fi; \
	  missed=0; \
	  while IFS=$$'\t' read -r name swap run message; do \
	    if $(MAKE) --no-print-directory bench-four-state BENCH4_ONLY="$$run" BENCH4_SWAP="$$swap" \
	      BENCH4_BUILD=$(PORT_FAULTS)/$$name > $(PORT_FAULTS)/$$name.txt 2>&1; then \
	      echo "MISSED $$name: $$run passed"; missed=1; \
	    elif found=$$(grep -m1 -hE "$$message" $(PORT_FAULTS)/$$name/run_1.log); then \
	      echo "caught $$name: $$run: $$found" | cut -c1-220; \
	    else \
	      echo "MISSED $$name: $$run failed without '$$message': $$(tail -1 $(PORT_FAULTS)/$$name.txt)" | cut -c1-220; missed=1; \
	    fi; \
	  done < $(PORT_FAULTS)/rtl/faults.txt; \
	  if [ $$missed = 0 ]; then echo "PORT FAULTS PASS"; else echo "PORT FAULTS FAIL"; exit 1; fi; \
	} | tee -a $(PORT_FAULTS)/summary.txt

# proofs of the mutant survivors
# Each proof runs beside a bad copy that the same property must fail on: a
# start that ignores the credit, and tile 1 on a reset of its own.
FORMAL_RTL_MINIMA = rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv rtl/mdet_slice_register.sv rtl/mdet_cluster_min.sv \
  rtl/mdet_tile_minima.sv
FORMAL_RTL_ISSUE = rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv rtl/mdet_feed_register.sv rtl/mdet_port_register.sv \
  rtl/mdet_word_queue.sv rtl/mdet_input_stage.sv rtl/mdet_vector_scale.sv rtl/mdet_issue.sv
FORMAL_COPIES = build/formal/copies

.PHONY: check-formal
check-formal:
	@rm -rf $(FORMAL_COPIES)
	@mkdir -p $(FORMAL_COPIES)
	@sed -e 's/^module mdet_tile_minima$$/module mdet_tile_minima_mutant/' -e "143s/min_valid <= 1'b0;/min_valid <= reading;/" \
	  rtl/mdet_tile_minima.sv > $(FORMAL_COPIES)/mdet_tile_minima_mutant.sv
	@grep -q 'min_valid <= reading;$$' $(FORMAL_COPIES)/mdet_tile_minima_mutant.sv
	@sed 's/assign admit = admit_open && /assign admit = /' rtl/mdet_input_stage.sv > $(FORMAL_COPIES)/mdet_input_stage.sv
	@! cmp -s rtl/mdet_input_stage.sv $(FORMAL_COPIES)/mdet_input_stage.sv
	@set -o pipefail; { \
	  tests/formal/prove.sh issue_credit issue_credit prove pass $(FORMAL_RTL_ISSUE) tests/formal/issue_credit.sv && \
	  SLANG_OPTIONS="-G HELPERS=0" tests/formal/prove.sh issue_credit_fault issue_credit fault fail \
	    $(subst rtl/mdet_input_stage.sv,$(FORMAL_COPIES)/mdet_input_stage.sv,$(FORMAL_RTL_ISSUE)) tests/formal/issue_credit.sv && \
	  tests/formal/prove.sh cluster_valid cluster_valid prove pass \
	    $(FORMAL_RTL_MINIMA) $(FORMAL_COPIES)/mdet_tile_minima_mutant.sv tests/formal/cluster_valid.sv && \
	  SLANG_OPTIONS="-G OWN_RESET=1 -G HELPERS=0" tests/formal/prove.sh cluster_valid_fault cluster_valid fault fail \
	    $(FORMAL_RTL_MINIMA) $(FORMAL_COPIES)/mdet_tile_minima_mutant.sv tests/formal/cluster_valid.sv; \
	} | tee build/formal/summary.txt

# The extra 16-QAM candidates of tile 3 against the cluster minimum. The
# property checker has not finished this proof, which therefore stays apart
# from check-formal and fails until it does.
.PHONY: check-formal-union
check-formal-union:
	@mkdir -p build/formal
	@set -o pipefail; { \
	  SLANG_OPTIONS="-G FOREIGN=1 -G HELPERS=0" tests/formal/prove.sh candidate_union_fault candidate_union fault fail \
	    $(FORMAL_RTL_MINIMA) tests/formal/candidate_union.sv && \
	  tests/formal/prove.sh candidate_union candidate_union prove pass $(FORMAL_RTL_MINIMA) tests/formal/candidate_union.sv; \
	} | tee build/formal/union_summary.txt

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
ci: ci-model xcheck-tile xcheck-top bench-four-state check-faults-bench check-faults-ports \
  bench-tiles3 check-faults-tiles3 bench-tile-ties check-faults-tile-ties bench-reset-copies check-faults-reset-copies \
  bench-reset-order check-faults-reset-order bench-mends check-faults-mends \
  gpl-tile check-floorplan-tile check-scan-tile check-faults-tile check-faults-spares-tile ci-equiv-tile ci-early-tile \
  synth-top bench-reset-order-gates-synth ci-early-top \
  ci-signoff-tile ci-signoff-top
