# Tile cases with exact ties of the prior-weighted choice

# The tile bench reads tests/cases/tile_NAME.hex under the folder it runs in,
# so every run goes in a folder of its own under the build folder, with its
# own copy of the case file.
TILE_TIES_BUILD ?= build/tile_ties
TILE_TIES_CASES = tests/cases/tile_ties.hex
TILE_TIES_GENERATOR = model/gen_tie_cases.py
TILE_TIES_DESIGN = designs/mdet_tile.json
TILE_TIES_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv
TILE_TIES_SECONDS = 60

# on its own: make -f scripts/tile_ties.mk bench-tile-ties
ifndef SIM_RUN
SHELL := /bin/bash
include tools/tools.mk
endif

.PHONY: bench-tile-ties check-faults-tile-ties

# top, timescale and files of the tile's bench, on one line
define TILE_TIES_SPEC
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = [os.path.abspath(name) for name in design["files"] + bench["files"]]
print(bench["top"], bench["timescale"], " ".join(files))
endef

# $(call tile_ties_generate,FOLDER,OPTIONS)
define tile_ties_generate
	@test -n "$(strip $(TILE_TIES_BUILD))" || { echo "TILE TIES FAIL: no build folder"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/tests/cases
	@set -o pipefail; python3 $(TILE_TIES_GENERATOR) $(2) --output $(1)/$(TILE_TIES_CASES) \
	  | tee $(1)/generator.txt || { echo "TILE TIES FAIL: the generator failed"; exit 1; }
endef

# $(call tile_ties_bench,FOLDER): the bench on FOLDER's case file, its log in
# FOLDER/bench.log and its exit status in FOLDER/status
define tile_ties_bench
	@spec=$$(python3 -c "$$TILE_TIES_SPEC_PY" $(TILE_TIES_DESIGN)) \
	  || { echo "TILE TIES FAIL: $$spec"; exit 1; }; \
	read -r top timescale files <<< "$$spec"; \
	cd $(abspath $(1)) && { timeout -k 10 $(TILE_TIES_SECONDS) $(SIM_RUN) $(SIM_TIMESCALE) $$timescale \
	  --top $$top $$files $(abspath $(TILE_TIES_MODELS)) +cases=ties > bench.log 2>&1; echo $$? > status; }
endef

# Regenerate, compare with the committed file, and run the bench on it.
bench-tile-ties: export TILE_TIES_SPEC_PY = $(value TILE_TIES_SPEC)
bench-tile-ties:
	$(call tile_ties_generate,$(TILE_TIES_BUILD)/good,)
	@cmp -s $(TILE_TIES_CASES) $(TILE_TIES_BUILD)/good/$(TILE_TIES_CASES) \
	  || { echo "TILE TIES FAIL: $(TILE_TIES_CASES) differs from the generator's output"; exit 1; }
	$(call tile_ties_bench,$(TILE_TIES_BUILD)/good)
	@folder=$(TILE_TIES_BUILD)/good; log=$$folder/bench.log; status=$$(cat $$folder/status); \
	records=$$(($$(wc -l < $(TILE_TIES_CASES)) - 2)); \
	if [ "$$status" = 124 ] || [ "$$status" = 137 ]; then \
	  echo "TILE TIES FAIL: the bench did not end within $(TILE_TIES_SECONDS) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	  tail -20 $$log; echo "TILE TIES FAIL: the bench exited with $$status and no pass line"; exit 1; fi; \
	if ! grep -q "^tile cases ties: $$records records," $$log; then \
	  tail -20 $$log; echo "TILE TIES FAIL: the bench did not read all $$records records"; exit 1; fi; \
	echo "TILE TIES PASS: $$(head -1 $$folder/generator.txt), $$(grep -m1 -o '[0-9]* slices checked' $$log)"

# The same cases with the expected minima of the opposite tie rule must fail
# the bench on a slice mismatch.
check-faults-tile-ties: export TILE_TIES_SPEC_PY = $(value TILE_TIES_SPEC)
check-faults-tile-ties: bench-tile-ties
	$(call tile_ties_generate,$(TILE_TIES_BUILD)/flipped,--flip-ties)
	$(call tile_ties_bench,$(TILE_TIES_BUILD)/flipped)
	@folder=$(TILE_TIES_BUILD)/flipped; log=$$folder/bench.log; status=$$(cat $$folder/status); \
	mismatch='^record [0-9]+ edge [0-9]+: slice mismatch$$'; \
	if [ "$$status" = 124 ] || [ "$$status" = 137 ]; then \
	  echo "MISSED opposite tie rule: the bench did not end within $(TILE_TIES_SECONDS) s"; exit 1; fi; \
	if [ "$$status" = 0 ] || grep -qx 'BENCH PASS' $$log || ! grep -qx 'BENCH FAIL' $$log \
	  || ! grep -qE "$$mismatch" $$log; then \
	  tail -20 $$log; echo "MISSED opposite tie rule: the bench exited with $$status and no slice mismatch"; \
	  exit 1; fi; \
	echo "caught the opposite tie rule: $$(grep -m1 -E '^record [0-9]+ edge [0-9]+: minimum' $$log)"
