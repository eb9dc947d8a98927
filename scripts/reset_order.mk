# Core reset pin reaching the synchronizer's first stages an edge apart

RESET_ORDER_BUILD ?= build/reset_order
ifeq ($(strip $(RESET_ORDER_BUILD)),)
$(error RESET_ORDER_BUILD is empty)
endif
RESET_ORDER_SECONDS := 60
RESET_ORDER_TOP := mdet_reset_order_tb
RESET_ORDER_BENCH := tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv)) tb/mdet_tb.sv \
  tests/reset/mdet_reset_order_tb.sv

RESET_ORDER_RTL20 := rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_ORDER_FILES20 = $(RESET_ORDER_RTL20) $(RESET_ORDER_BENCH)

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

.PHONY: bench-reset-order bench-reset-order-gates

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

# Release 2.0's RTL, which fails every run but those with the first stages in
# step: the failing test of DR-23, kept as a listed miss.
bench-reset-order:
	$(call reset_order_bench,BENCH RESET ORDER,$(RESET_ORDER_FILES20),$(RESET_ORDER_BUILD)/r20,$(RESET_ORDER_SECONDS))

# gate level
# The top's synthesized netlist by default, or NETLIST=, with the tiles as
# RTL. A name may leave out synthesis's suffix ($_DFF_P_).
RESET_ORDER_NETLIST ?= $(or $(NETLIST),$(TOP_BUILD)/synth/$(TOP).v)
RESET_ORDER_GATES_FORM ?= per-copy
RESET_ORDER_GATES_FIRST ?= u_core_reset.g_copy[0].meta u_core_reset.g_copy[1].meta u_core_reset.g_copy[2].meta
RESET_ORDER_GATES_COPIES ?= u_core_reset.rst_n_out[0] u_core_reset.rst_n_out[1] u_core_reset.rst_n_out[2]
RESET_ORDER_GATES_SECONDS := 120
RESET_ORDER_GATES_BUILD = $(RESET_ORDER_BUILD)/gates
RESET_ORDER_GATES_RUNS = $(RESET_ORDER_GATES_BUILD)/runs
RESET_ORDER_GATES_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_ORDER_GATES_SOURCES := $(sort $(wildcard tb/macros/*.sv)) rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv \
  $(sort $(wildcard rtl/mdet_tile*.sv)) tb/mdet_tb.sv tests/reset/mdet_reset_order_tb.sv
RESET_ORDER_GATES_FILES = +define+RESET_ORDER_NAMES \
  $(if $(filter one,$(RESET_ORDER_GATES_FORM)),+define+RESET_ORDER_ONE_SYNC) -f $(RESET_ORDER_GATES_BUILD)/setup/files.f

bench-reset-order-gates:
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
