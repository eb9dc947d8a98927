# Core reset pin reaching the synchronizer's first stages an edge apart

RESET_ORDER_BUILD ?= build/reset_order
ifeq ($(strip $(RESET_ORDER_BUILD)),)
$(error RESET_ORDER_BUILD is empty)
endif
RESET_ORDER_SECONDS := 60
RESET_ORDER_TOP := mdet_reset_order_tb
RESET_ORDER_BENCH := tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv)) tb/mdet_tb.sv \
  tests/reset/mdet_reset_order_tb.sv

# Release 2.0 is rtl/ with the top's bench; release 2.1 the copies that
# eco/reset/reset.mk patches, where the bench counts the core's reset from
# the third edge after the pin.
RESET_ORDER_RTL20 := rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_ORDER_FILES20 = $(RESET_ORDER_RTL20) $(RESET_ORDER_BENCH)
RESET_ORDER_FILES21 = +define+RESET_ORDER_ONE_SYNC $(RESET_ALL_RTL) $(subst tb/mdet_tb.sv,$(RESET_TB),$(RESET_ORDER_BENCH))

# Each first stage, and each pair of them, takes the pin an edge late, at
# every assertion or at every release, in three cases: reset_edges asserts
# right after an edge at which every input stream moved a word with an LLR
# word held, core_reset resets in mid-traffic, with held words and for three
# cycles, and back_to_back offers a channel and a vector from before the
# release. A run is its plusargs joined by slashes.
RESET_ORDER_TESTS := reset_edges core_reset back_to_back
RESET_ORDER_PATTERNS := assert_late=none \
  assert_late=core assert_late=west assert_late=east assert_late=west,east assert_late=core,east assert_late=core,west \
  release_late=core release_late=west release_late=east \
  release_late=west,east release_late=core,east release_late=core,west
RESET_ORDER_RUNS := $(foreach case,$(RESET_ORDER_TESTS),\
  $(foreach pattern,$(RESET_ORDER_PATTERNS),+test=$(case)/+$(pattern)))

# Release 2.0 must fail the first runs on the rule that no ready or valid is
# high while a copy is in reset, and the next ones on the copies changing
# apart, and pass with its first stages in step. Release 2.1 passes them all.
RESET_ORDER_FAULT_IN_RESET := +test=reset_edges/+assert_late=west +test=reset_edges/+assert_late=east \
  +test=reset_edges/+assert_late=west,east +test=reset_edges/+assert_late=core,east \
  +test=reset_edges/+assert_late=core,west
RESET_ORDER_FAULT_APART := +test=reset_edges/+assert_late=core +test=back_to_back/+release_late=west
RESET_ORDER_FAULT_GOOD := +test=reset_edges/+assert_late=none
RESET_ORDER_IN_RESET_MESSAGE := ^\[[0-9]+\] in reset: [a-z_]+ high at edge [0-9]+ while [a-z,]+ cop(y|ies) in reset$$
RESET_ORDER_APART_MESSAGE := ^\[[0-9]+\] copies apart:

.PHONY: bench-reset-order bench-reset-order-r20 bench-reset-order-gates check-faults-reset-order

# $(call reset_order_run,FILES,RUN,LOG,SECONDS) leaves the simulator's exit code in status
define reset_order_run
timeout -k 10 $(4) $(SIM_RUN) $(SIM_TIMESCALE) 1ns/1ps --top $(RESET_ORDER_TOP) \
  $(1) $$(tr '/' ' ' <<< "$(2)") > $(3) 2>&1; status=$$?
endef

# A run passes only on a clean exit with both pass lines and no failure.
define reset_order_passed
[ $$status = 0 ] && grep -qx 'BENCH PASS' $(1) && grep -qx 'RESET ORDER PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)
endef

# the run's first finding, or what the top's bench or the simulator said last
reset_order_why = $$(grep -m1 -E '^\[[0-9]+\] ' $(1) || grep -m1 -E '^RESET ORDER FAIL' $(1) || tail -1 $(1))

# $(call reset_order_bench,NAME,FILES,DIR,SECONDS)
define reset_order_bench
	@rm -rf $(3)
	@mkdir -p $(3)
	@set -o pipefail; { \
	  count=0; passed=0; begin=$$EPOCHREALTIME; \
	  for run in $(RESET_ORDER_RUNS); do \
	    count=$$((count + 1)); log=$(3)/run_$$count.log; start=$$EPOCHREALTIME; \
	    $(call reset_order_run,$(2),$$run,$$log,$(4)); \
	    took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$start }"); \
	    if $(call reset_order_passed,$$log); then \
	      passed=$$((passed + 1)); echo "PASS $$run ($$took)"; \
	    elif [ $$status = 124 ] || [ $$status = 137 ]; then \
	      echo "FAIL $$run: no end within $(4) s"; \
	    else \
	      echo "FAIL $$run ($$took, exit $$status): $(call reset_order_why,$$log)" | cut -c1-220; \
	    fi; \
	  done; \
	  took=$$(awk "BEGIN { printf \"%.1f s\", $$EPOCHREALTIME - $$begin }"); \
	  if [ $$count -gt 0 ] && [ $$passed = $$count ]; then echo "$(1) PASS: $$count of $$count runs ($$took)"; \
	  else echo "$(1) FAIL: $$passed of $$count runs passed ($$took)"; exit 1; fi; \
	} | tee $(3)/summary.txt
endef

bench-reset-order: $(RESET_RTL_DIR)/applied
	$(call reset_order_bench,BENCH RESET ORDER,$(RESET_ORDER_FILES21),$(RESET_ORDER_BUILD)/r21,$(RESET_ORDER_SECONDS))

# Release 2.0 is expected to fail every run but those with the first stages in step.
bench-reset-order-r20:
	$(call reset_order_bench,BENCH RESET ORDER R20,$(RESET_ORDER_FILES20),$(RESET_ORDER_BUILD)/r20,$(RESET_ORDER_SECONDS))

# $(call reset_order_expect,RUN,LOG,MESSAGE) clears ok unless release 2.0
# fails the run with a first finding that matches MESSAGE
define reset_order_expect
$(call reset_order_run,$(RESET_ORDER_FILES20),$(1),$(2),$(RESET_ORDER_SECONDS)); why="$(call reset_order_why,$(2))"; \
if [ $$status = 1 ] && ! grep -qx 'RESET ORDER PASS' $(2) && grep -qE -- '$(3)' <<< "$$why"; then \
  echo "FAILS AS EXPECTED on release 2.0, $(1): $$why" | cut -c1-220; \
else ok=0; echo "WRONG OUTCOME on release 2.0, $(1) (exit $$status): $$why" | cut -c1-220; fi
endef

check-faults-reset-order: $(RESET_RTL_DIR)/applied
	@rm -rf $(RESET_ORDER_BUILD)/faults
	@mkdir -p $(RESET_ORDER_BUILD)/faults
	@set -o pipefail; { \
	  ok=1; count=0; \
	  for run in $(RESET_ORDER_FAULT_IN_RESET); do \
	    count=$$((count + 1)); \
	    $(call reset_order_expect,$$run,$(RESET_ORDER_BUILD)/faults/r20_$$count.log,$(RESET_ORDER_IN_RESET_MESSAGE)); \
	  done; \
	  for run in $(RESET_ORDER_FAULT_APART); do \
	    count=$$((count + 1)); \
	    $(call reset_order_expect,$$run,$(RESET_ORDER_BUILD)/faults/r20_$$count.log,$(RESET_ORDER_APART_MESSAGE)); \
	  done; \
	  log=$(RESET_ORDER_BUILD)/faults/r20_good.log; \
	  $(call reset_order_run,$(RESET_ORDER_FILES20),$(RESET_ORDER_FAULT_GOOD),$$log,$(RESET_ORDER_SECONDS)); \
	  if $(call reset_order_passed,$$log); then echo "PASS on release 2.0, $(RESET_ORDER_FAULT_GOOD)"; \
	  else ok=0; echo "FAIL on release 2.0, $(RESET_ORDER_FAULT_GOOD) (exit $$status): the run in step must pass"; fi; \
	  count=0; \
	  for run in $(RESET_ORDER_FAULT_GOOD) $(RESET_ORDER_FAULT_IN_RESET) $(RESET_ORDER_FAULT_APART); do \
	    count=$$((count + 1)); log=$(RESET_ORDER_BUILD)/faults/r21_$$count.log; \
	    $(call reset_order_run,$(RESET_ORDER_FILES21),$$run,$$log,$(RESET_ORDER_SECONDS)); \
	    if $(call reset_order_passed,$$log); then echo "PASS on release 2.1, $$run"; \
	    else ok=0; echo "FAIL on release 2.1, $$run (exit $$status): $(call reset_order_why,$$log)" | cut -c1-220; fi; \
	  done; \
	  if [ $$ok = 1 ]; then echo "CHECK FAULTS RESET ORDER PASS"; else echo "CHECK FAULTS RESET ORDER FAIL"; exit 1; fi; \
	} | tee $(RESET_ORDER_BUILD)/faults/summary.txt

# gate level
# Release 2.0's synthesized netlist by default, or NETLIST=, with the tiles
# as RTL. A name may leave out synthesis's suffix ($_DFF_P_). Release 2.1's
# netlists, synthesized and routed, take RESET_ORDER_GATES_FORM=one, which
# names g_copy[0].meta as the one first stage and runs the patched bench
# (make bench-reset-order-gates-2.1).
RESET_ORDER_NETLIST ?= $(or $(NETLIST),$(TOP_BUILD)/synth/$(TOP).v)
RESET_ORDER_GATES_FORM ?= per-copy
ifeq ($(RESET_ORDER_GATES_FORM),one)
RESET_ORDER_GATES_FIRST ?= u_core_reset.g_copy[0].meta u_core_reset.g_copy[0].meta u_core_reset.g_copy[0].meta
RESET_ORDER_GATES_BENCH = $(RESET_TB)
else
RESET_ORDER_GATES_FIRST ?= u_core_reset.g_copy[0].meta u_core_reset.g_copy[1].meta u_core_reset.g_copy[2].meta
RESET_ORDER_GATES_BENCH = tb/mdet_tb.sv
endif
RESET_ORDER_GATES_COPIES ?= u_core_reset.rst_n_out[0] u_core_reset.rst_n_out[1] u_core_reset.rst_n_out[2]
RESET_ORDER_GATES_SECONDS := 120
RESET_ORDER_GATES_BUILD = $(RESET_ORDER_BUILD)/gates
RESET_ORDER_GATES_RUNS = $(RESET_ORDER_GATES_BUILD)/runs
RESET_ORDER_GATES_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_ORDER_GATES_SOURCES = $(sort $(wildcard tb/macros/*.sv)) rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv \
  $(sort $(wildcard rtl/mdet_tile*.sv)) $(RESET_ORDER_GATES_BENCH) tests/reset/mdet_reset_order_tb.sv
RESET_ORDER_GATES_FILES = +define+RESET_ORDER_NAMES \
  $(if $(filter one,$(RESET_ORDER_GATES_FORM)),+define+RESET_ORDER_ONE_SYNC) -f $(RESET_ORDER_GATES_BUILD)/setup/files.f

bench-reset-order-gates: $(if $(filter one,$(RESET_ORDER_GATES_FORM)),$(RESET_RTL_DIR)/applied)
	@[ "$(RESET_ORDER_GATES_FORM)" = one ] || [ "$(RESET_ORDER_GATES_FORM)" = per-copy ] \
	  || { echo "RESET_ORDER_GATES_FORM is one or per-copy, not $(RESET_ORDER_GATES_FORM)"; exit 1; }
	@rm -rf $(RESET_ORDER_GATES_BUILD)
	@mkdir -p $(RESET_ORDER_GATES_BUILD)/setup
	@echo "netlist $(RESET_ORDER_NETLIST), $(RESET_ORDER_GATES_FORM) form"
	@python3 scripts/reset_order_gates.py --netlist $(RESET_ORDER_NETLIST) --models $(RESET_ORDER_GATES_MODELS) \
	  --first $(foreach name,$(RESET_ORDER_GATES_FIRST),'$(name)') \
	  --copies $(foreach name,$(RESET_ORDER_GATES_COPIES),'$(name)') \
	  --sources $(RESET_ORDER_GATES_SOURCES) --out $(RESET_ORDER_GATES_BUILD)/setup
	$(call reset_order_bench,BENCH RESET ORDER GATES,$(RESET_ORDER_GATES_FILES),$(RESET_ORDER_GATES_RUNS),$(RESET_ORDER_GATES_SECONDS))

# release 2.1's routed netlist, and its synthesized one, which CI runs
.PHONY: bench-reset-order-gates-2.1 bench-reset-order-gates-synth
bench-reset-order-gates-2.1: $(RESET_BUILD)/eco.odb bench-reset-order-gates-synth
	$(MAKE) --no-print-directory bench-reset-order-gates RESET_ORDER_GATES_FORM=one NETLIST=$(RESET_BUILD)/eco.v \
	  RESET_ORDER_BUILD=$(RESET_ORDER_BUILD)/eco

bench-reset-order-gates-synth: $(RESET_BUILD)/synth/$(TOP).v
	$(MAKE) --no-print-directory bench-reset-order-gates RESET_ORDER_GATES_FORM=one NETLIST=$(RESET_BUILD)/synth/$(TOP).v \
	  RESET_ORDER_BUILD=$(RESET_ORDER_BUILD)/synth
