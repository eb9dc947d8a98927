# Core reset copies released apart

RESET_COPIES_BUILD ?= build/reset_copies
ifeq ($(strip $(RESET_COPIES_BUILD)),)
$(error RESET_COPIES_BUILD is empty)
endif
RESET_COPIES_SECONDS := 60
RESET_COPIES_TOP := mdet_reset_copies_tb
RESET_COPIES_FILES = rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv)) tb/mdet_tb.sv tests/reset/mdet_reset_copies_tb.sv

# Every pattern of copies one cycle apart, at every release of two cases:
# core_reset resets in mid-traffic, and back_to_back offers a channel and a
# vector from before the release. A run is its plusargs joined by slashes.
RESET_COPIES_PATTERNS := late=none \
  late=core late=west late=east late=west,east late=core,east late=core,west \
  early_release=core early_release=west early_release=east \
  early_release=west,east early_release=core,east early_release=core,west

# Copies held for longer than a synchronizer could, which stress the port
# gates alone.
RESET_COPIES_STRESS := +late=west/+late_cycles=2 +late=west/+late_cycles=3 +late=west/+late_cycles=6 \
  +late=east/+late_cycles=2 +late=core/+late_cycles=3

RESET_COPIES_RUNS := $(foreach case,core_reset back_to_back,$(foreach pattern,$(RESET_COPIES_PATTERNS),+test=$(case)/+$(pattern))) \
  $(addprefix +test=back_to_back/,$(RESET_COPIES_STRESS))

# An east copy held 100 cycles lets the input ports open while the output
# port is still in reset, since the inputs open once the core has taken the
# ring node's values, about 90 cycles after its release. The run must fail
# on exactly that; the same run two cycles late passes.
RESET_COPIES_FAULT := +test=back_to_back/+late=east/+late_cycles=100
RESET_COPIES_FAULT_GOOD := +test=back_to_back/+late=east/+late_cycles=2
RESET_COPIES_FAULT_MESSAGE := chan_ready rose while copies core,west,east are 110

.PHONY: bench-reset-copies check-faults-reset-copies

# $(call reset_copies_run,RUN,LOG) leaves the simulator's exit code in status
define reset_copies_run
timeout -k 10 $(RESET_COPIES_SECONDS) $(SIM_RUN) $(SIM_TIMESCALE) 1ns/1ps --top $(RESET_COPIES_TOP) \
  $(RESET_COPIES_FILES) $$(tr '/' ' ' <<< "$(1)") > $(2) 2>&1; status=$$?
endef

# A run passes only on a clean exit with both pass lines and no failure.
define reset_copies_passed
[ $$status = 0 ] && grep -qx 'BENCH PASS' $(1) && grep -qx 'RESET COPIES PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)
endef

bench-reset-copies:
	@rm -rf $(RESET_COPIES_BUILD)/runs
	@mkdir -p $(RESET_COPIES_BUILD)/runs
	@set -o pipefail; { \
	  count=0; passed=0; begin=$$EPOCHREALTIME; \
	  for run in $(RESET_COPIES_RUNS); do \
	    count=$$((count + 1)); log=$(RESET_COPIES_BUILD)/runs/run_$$count.log; start=$$EPOCHREALTIME; \
	    $(call reset_copies_run,$$run,$$log); \
	    took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$start }"); \
	    first=$$(grep -oE 'cycle [0-9]+ after the last' $$log | awk '{ print $$2 }' | sort -n | head -1); \
	    if $(call reset_copies_passed,$$log); then \
	      passed=$$((passed + 1)); echo "PASS $$run ($$took, earliest first transfer: cycle $${first:-none})"; \
	    elif [ $$status = 124 ] || [ $$status = 137 ]; then \
	      echo "FAIL $$run: no end within $(RESET_COPIES_SECONDS) s"; \
	    else \
	      why=$$(grep -m1 -E '^\[[0-9]+\]' $$log || grep -m1 -E '^RESET COPIES FAIL' $$log || tail -1 $$log); \
	      echo "FAIL $$run ($$took, exit $$status): $${why:-no output}" | cut -c1-220; \
	    fi; \
	  done; \
	  took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$begin }"); \
	  if [ $$count -gt 0 ] && [ $$passed = $$count ]; then echo "BENCH RESET COPIES PASS: $$count of $$count runs ($$took)"; \
	  else echo "BENCH RESET COPIES FAIL: $$passed of $$count runs passed ($$took)"; exit 1; fi; \
	} | tee $(RESET_COPIES_BUILD)/summary.txt

check-faults-reset-copies:
	@rm -rf $(RESET_COPIES_BUILD)/faults
	@mkdir -p $(RESET_COPIES_BUILD)/faults
	@set -o pipefail; { \
	  good=$(RESET_COPIES_BUILD)/faults/good.log; bad=$(RESET_COPIES_BUILD)/faults/bad.log; \
	  $(call reset_copies_run,$(RESET_COPIES_FAULT_GOOD),$$good); \
	  if $(call reset_copies_passed,$$good); then good_ok=1; echo "PASS $(RESET_COPIES_FAULT_GOOD)"; \
	  else good_ok=0; echo "FAIL $(RESET_COPIES_FAULT_GOOD) (exit $$status): the good run must pass"; fi; \
	  $(call reset_copies_run,$(RESET_COPIES_FAULT),$$bad); \
	  why=$$(grep -m1 -E '^\[[0-9]+\]' $$bad); \
	  if [ $$status = 1 ] && ! grep -qx 'RESET COPIES PASS' $$bad && grep -qx 'BENCH FAIL' $$bad \
	     && grep -qF '$(RESET_COPIES_FAULT_MESSAGE)' <<< "$$why"; then bad_ok=1; echo "FAILS AS EXPECTED $(RESET_COPIES_FAULT): $$why"; \
	  else bad_ok=0; echo "WRONG OUTCOME $(RESET_COPIES_FAULT) (exit $$status): $${why:-$$(tail -1 $$bad)}" | cut -c1-220; fi; \
	  if [ $$good_ok = 1 ] && [ $$bad_ok = 1 ]; then echo "CHECK FAULTS RESET COPIES PASS"; \
	  else echo "CHECK FAULTS RESET COPIES FAIL"; exit 1; fi; \
	} | tee $(RESET_COPIES_BUILD)/faults/summary.txt
