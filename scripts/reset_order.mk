# Core reset pin reaching the synchronizer's first stages an edge apart

RESET_ORDER_BUILD ?= build/reset_order
ifeq ($(strip $(RESET_ORDER_BUILD)),)
$(error RESET_ORDER_BUILD is empty)
endif
RESET_ORDER_SECONDS := 60
RESET_ORDER_TOP := mdet_reset_order_tb
RESET_ORDER_BENCH := tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv)) tb/mdet_tb.sv \
  tests/reset/mdet_reset_order_tb.sv

# The design is rtl/ with the top's bench. The bad copy has a synchronizer
# for each copy (tests/faults/reset_sync_per_copy.sv) in place of the
# design's, and its bench counts the core's reset from the second edge.
RESET_ORDER_RTL := rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_ORDER_FILES = $(RESET_ORDER_RTL) $(RESET_ORDER_BENCH)
RESET_ORDER_BAD = $(RESET_ORDER_BUILD)/per_copy
RESET_ORDER_FILES_BAD = +define+RESET_ORDER_PER_COPY \
  $(subst rtl/mdet_reset_sync.sv,tests/faults/reset_sync_per_copy.sv,$(RESET_ORDER_RTL)) \
  $(subst tb/mdet_tb.sv,$(RESET_ORDER_BAD)/mdet_tb.sv,$(RESET_ORDER_BENCH))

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

# The bad copy must fail the first runs on the rule that no ready or valid
# is high while a copy is in reset, and the next ones on the copies changing
# apart, and pass with its first stages in step. The design passes them all.
RESET_ORDER_FAULT_IN_RESET := +test=reset_edges/+assert_late=west +test=reset_edges/+assert_late=east \
  +test=reset_edges/+assert_late=west,east +test=reset_edges/+assert_late=core,east \
  +test=reset_edges/+assert_late=core,west
RESET_ORDER_FAULT_APART := +test=reset_edges/+assert_late=core +test=back_to_back/+release_late=west
RESET_ORDER_FAULT_GOOD := +test=reset_edges/+assert_late=none
RESET_ORDER_IN_RESET_MESSAGE := ^\[[0-9]+\] in reset: [a-z_]+ high at edge [0-9]+ while [a-z,]+ cop(y|ies) in reset$$
RESET_ORDER_APART_MESSAGE := ^\[[0-9]+\] copies apart:

.PHONY: bench-reset-order bench-reset-order-gates check-faults-reset-order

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

bench-reset-order:
	$(call reset_order_bench,BENCH RESET ORDER,$(RESET_ORDER_FILES),$(RESET_ORDER_BUILD)/runs,$(RESET_ORDER_SECONDS))

# the bad copy's bench, with its core reset two edges after the pin
$(RESET_ORDER_BAD)/mdet_tb.sv: tb/mdet_tb.sv
	@mkdir -p $(@D)
	grep -q '^  localparam int CORE_RESET_EDGES = 3;$$' $< || { echo "$<: no CORE_RESET_EDGES of 3"; exit 1; }
	sed 's/^  localparam int CORE_RESET_EDGES = 3;$$/  localparam int CORE_RESET_EDGES = 2;/' $< > $@

# $(call reset_order_expect,RUN,LOG,MESSAGE) clears ok unless the bad copy
# fails the run with a first finding that matches MESSAGE
define reset_order_expect
$(call reset_order_run,$(RESET_ORDER_FILES_BAD),$(1),$(2),$(RESET_ORDER_SECONDS)); why="$(call reset_order_why,$(2))"; \
if [ $$status = 1 ] && ! grep -qx 'RESET ORDER PASS' $(2) && grep -qE -- '$(3)' <<< "$$why"; then \
  echo "FAILS AS EXPECTED on the bad copy, $(1): $$why" | cut -c1-220; \
else ok=0; echo "WRONG OUTCOME on the bad copy, $(1) (exit $$status): $$why" | cut -c1-220; fi
endef

check-faults-reset-order: $(RESET_ORDER_BAD)/mdet_tb.sv
	@rm -rf $(RESET_ORDER_BUILD)/faults
	@mkdir -p $(RESET_ORDER_BUILD)/faults
	@set -o pipefail; { \
	  ok=1; count=0; \
	  for run in $(RESET_ORDER_FAULT_IN_RESET); do \
	    count=$$((count + 1)); \
	    $(call reset_order_expect,$$run,$(RESET_ORDER_BUILD)/faults/bad_$$count.log,$(RESET_ORDER_IN_RESET_MESSAGE)); \
	  done; \
	  for run in $(RESET_ORDER_FAULT_APART); do \
	    count=$$((count + 1)); \
	    $(call reset_order_expect,$$run,$(RESET_ORDER_BUILD)/faults/bad_$$count.log,$(RESET_ORDER_APART_MESSAGE)); \
	  done; \
	  log=$(RESET_ORDER_BUILD)/faults/bad_in_step.log; \
	  $(call reset_order_run,$(RESET_ORDER_FILES_BAD),$(RESET_ORDER_FAULT_GOOD),$$log,$(RESET_ORDER_SECONDS)); \
	  if $(call reset_order_passed,$$log); then echo "PASS on the bad copy, $(RESET_ORDER_FAULT_GOOD)"; \
	  else ok=0; echo "FAIL on the bad copy, $(RESET_ORDER_FAULT_GOOD) (exit $$status): the run in step must pass"; fi; \
	  count=0; \
	  for run in $(RESET_ORDER_FAULT_GOOD) $(RESET_ORDER_FAULT_IN_RESET) $(RESET_ORDER_FAULT_APART); do \
	    count=$$((count + 1)); log=$(RESET_ORDER_BUILD)/faults/design_$$count.log; \
	    $(call reset_order_run,$(RESET_ORDER_FILES),$$run,$$log,$(RESET_ORDER_SECONDS)); \
	    if $(call reset_order_passed,$$log); then echo "PASS on the design, $$run"; \
	    else ok=0; echo "FAIL on the design, $$run (exit $$status): $(call reset_order_why,$$log)" | cut -c1-220; fi; \
	  done; \
	  if [ $$ok = 1 ]; then echo "CHECK FAULTS RESET ORDER PASS"; else echo "CHECK FAULTS RESET ORDER FAIL"; exit 1; fi; \
	} | tee $(RESET_ORDER_BUILD)/faults/summary.txt

# gate level
# The top's synthesized netlist by default, or NETLIST=, with the tiles as
# RTL. A name may leave out synthesis's suffix ($_DFF_P_).
RESET_ORDER_NETLIST ?= $(or $(NETLIST),$(TOP_BUILD)/synth/$(TOP).v)
RESET_ORDER_GATES_FIRST := u_core_reset.first_stage u_core_reset.first_stage u_core_reset.first_stage
RESET_ORDER_GATES_COPIES := u_core_reset.rst_n_out[0] u_core_reset.rst_n_out[1] u_core_reset.rst_n_out[2]
RESET_ORDER_GATES_SECONDS := 120
RESET_ORDER_GATES_BUILD = $(RESET_ORDER_BUILD)/gates
RESET_ORDER_GATES_RUNS = $(RESET_ORDER_GATES_BUILD)/runs
RESET_ORDER_GATES_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_ORDER_GATES_SOURCES = $(sort $(wildcard tb/macros/*.sv)) rtl/mdet_pkg.sv rtl/mdet_clock_gate.sv \
  $(sort $(wildcard rtl/mdet_tile*.sv)) tb/mdet_tb.sv tests/reset/mdet_reset_order_tb.sv
RESET_ORDER_GATES_FILES = +define+RESET_ORDER_NAMES -f $(RESET_ORDER_GATES_BUILD)/setup/files.f

bench-reset-order-gates:
	@rm -rf $(RESET_ORDER_GATES_BUILD)
	@mkdir -p $(RESET_ORDER_GATES_BUILD)/setup
	@echo "netlist $(RESET_ORDER_NETLIST)"
	@python3 scripts/reset_order_gates.py --netlist $(RESET_ORDER_NETLIST) --models $(RESET_ORDER_GATES_MODELS) \
	  --first $(foreach name,$(RESET_ORDER_GATES_FIRST),'$(name)') \
	  --copies $(foreach name,$(RESET_ORDER_GATES_COPIES),'$(name)') \
	  --sources $(RESET_ORDER_GATES_SOURCES) --out $(RESET_ORDER_GATES_BUILD)/setup
	$(call reset_order_bench,BENCH RESET ORDER GATES,$(RESET_ORDER_GATES_FILES),$(RESET_ORDER_GATES_RUNS),$(RESET_ORDER_GATES_SECONDS))

# the routed netlist, and the synthesized one, which CI runs
.PHONY: bench-reset-order-gates-routed bench-reset-order-gates-synth
bench-reset-order-gates-routed: $(TOP_BUILD)/eco.odb
	$(MAKE) --no-print-directory bench-reset-order-gates NETLIST=$(TOP_BUILD)/eco.v RESET_ORDER_BUILD=$(RESET_ORDER_BUILD)/eco

bench-reset-order-gates-synth: $(TOP_BUILD)/synth/$(TOP).v
	$(MAKE) --no-print-directory bench-reset-order-gates NETLIST=$(TOP_BUILD)/synth/$(TOP).v \
	  RESET_ORDER_BUILD=$(RESET_ORDER_BUILD)/synth
