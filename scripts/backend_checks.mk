# Checks of what sign-off leaves out: scan shift, clock insertion, the other
# targets and flat timing. Included after flow/mdet/mdet.mk and scripts/checks.mk.

BACKEND_CHECKS := build/backend_checks
comma := ,

.PHONY: scan-shift-tile scan-shift-top clock-report-tile clock-report-top check-targets flat-timing
.PHONY: check-faults-backend

# The latest of a level's stages that exists, or the first one named.
# $(call latest_stage,BUILD,STAGES,SUFFIX)
latest_stage = $(or $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix $(3),$(2))))),$(1)/$(firstword $(2))$(3))

# scan shift
# The chains are stitched at global placement, and a later netlist takes over
# once it exists. The top runs with the tile's netlist in every tile.
SCAN_STAGES = eco route cts place gpl
SCAN_TILE_NETLIST = $(call latest_stage,$(TILE_BUILD),$(SCAN_STAGES),.v)
SCAN_TOP_NETLIST = $(call latest_stage,$(TOP_BUILD),$(SCAN_STAGES),.v)
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TILE_ARGUMENTS = mdet_tile --netlist $(SCAN_TILE_NETLIST) --chains $(TILE_BUILD)/reports/scan_chains.txt
SCAN_TOP_ARGUMENTS = mdet --netlist $(SCAN_TOP_NETLIST) --chains $(TOP_BUILD)/reports/scan_chains.txt \
  --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(TILE_BUILD)/reports/scan_chains.txt \
  --macro-models $(sort $(wildcard tb/macros/*.sv))

# Writes the bench's files into DIR and simulates. The simulator's exit code
# alone is not enough, since a bench that stops early exits cleanly too.
# $(call scan_shift_run,DIR,GENERATOR_ARGUMENTS)
scan_shift_run = python3 scripts/scan_shift.py $(2) --models $(SCAN_CELL_MODELS) --bench tests/scan/scan_shift_tb.sv \
  --out $(1) > $(1)/setup.log && $(SIM_RUN) --top scan_shift_tb -f $(1)/files.f > $(1)/sim.log 2>&1 \
  && grep -q '^SCAN SHIFT PASS' $(1)/sim.log

# $(call scan_shift,DIR,GENERATOR_ARGUMENTS)
define scan_shift
	@rm -rf $(1)
	@mkdir -p $(1)
	@if $(call scan_shift_run,$(1),$(2)); then cat $(1)/setup.log; grep -E '^(chain |SCAN SHIFT)' $(1)/sim.log; \
	  else cat $(1)/setup.log; grep -E '^(chain |SCAN SHIFT)' $(1)/sim.log || tail -20 $(1)/sim.log; exit 1; fi
endef

scan-shift-tile:
	$(call scan_shift,$(BACKEND_CHECKS)/scan_tile,$(SCAN_TILE_ARGUMENTS))

scan-shift-top:
	$(call scan_shift,$(BACKEND_CHECKS)/scan_top,$(SCAN_TOP_ARGUMENTS))

# clock insertion
# From the latest database with a clock tree, at the slow corner. The top's
# tiles count from their clock pins with the tile's own report.
CLOCK_STAGES = eco route cts
CLOCK_TOP_LIBERTY = $(TOP_BUILD)/views/fakeram7_64x256_ss.lib $(TOP_BUILD)/views/fakeram_256x128_ss.lib $(TILE_VIEWS_DIR)/$(TILE)_SS.lib

# $(call clock_report,BLOCK,DIR,DATABASES,LIBERTY)
define clock_report
	@rm -rf $(2)
	@mkdir -p $(2)
	@FLOW_BLOCK=$(1) FLOW_SCRIPT=scripts/clock_report.tcl CLOCK_DATABASES="$(3)" CLOCK_LIBERTY="$(4)" CLOCK_OUT=$(2) \
	  $(PNR_CHECK_RUN) > $(2)/clock_report.log 2>&1 || { grep -E '^Error|ERROR' $(2)/clock_report.log || tail -20 $(2)/clock_report.log; \
	  echo "CLOCK FAIL"; exit 1; }
	@grep '^clock report' $(2)/clock_report.log
endef

clock-report-tile:
	$(call clock_report,mdet_tile,$(BACKEND_CHECKS)/clock_tile,$(addprefix $(TILE_BUILD)/,$(addsuffix .odb,$(CLOCK_STAGES))))
	@set -o pipefail; python3 scripts/clock_insertion.py --flops $(BACKEND_CHECKS)/clock_tile/insertion.tsv \
	  --table $(BACKEND_CHECKS)/clock_tile/mdet_tile_insertion_ss.tsv | tee $(BACKEND_CHECKS)/clock_tile/summary.txt

clock-report-top: clock-report-tile
	$(call clock_report,mdet,$(BACKEND_CHECKS)/clock_top,$(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(CLOCK_STAGES))),$(CLOCK_TOP_LIBERTY))
	@set -o pipefail; python3 scripts/clock_insertion.py --flops $(BACKEND_CHECKS)/clock_top/insertion.tsv \
	  --tile-pins $(BACKEND_CHECKS)/clock_top/tile_pins.tsv --tile-flops $(BACKEND_CHECKS)/clock_tile/insertion.tsv \
	  --table $(BACKEND_CHECKS)/clock_top/mdet_insertion_ss.tsv | tee $(BACKEND_CHECKS)/clock_top/summary.txt

# targets
# The floorplan check's output is read as it stands, with the DEF it checked.
TARGET_STAGES = eco route cts place
TARGET_ARGUMENTS = --tile-def $(addprefix $(TILE_BUILD)/,$(addsuffix .def,$(TARGET_STAGES))) \
  --top-def $(addprefix $(TOP_BUILD)/,$(addsuffix .def,$(TARGET_STAGES)))
TARGET_FLOORPLAN_TILE = $(CHECKS_BUILD)/floorplan_tile.txt $(TILE_BUILD)/gpl.def
TARGET_FLOORPLAN_TOP = $(CHECKS_BUILD)/floorplan_top.txt $(TOP_BUILD)/floorplan.def
TARGET_LEFS = --lefs $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)

check-targets:
	@mkdir -p $(BACKEND_CHECKS)
	@set -o pipefail; python3 scripts/check_targets.py $(TARGET_ARGUMENTS) --floorplan-tile $(TARGET_FLOORPLAN_TILE) \
	  --floorplan-top $(TARGET_FLOORPLAN_TOP) $(TARGET_LEFS) | tee $(BACKEND_CHECKS)/targets.txt

# flat timing
# Both levels' final netlists and parasitics, setup and hold in both modes at
# the slow and at the fast corner, one session each. The slow functional
# session also gives the clock insertion at every flop of the chip, which is
# judged here too, and the port registers' mean arrival that the fast one
# scales the neighbours' clock by.
FLAT_TILE_NETLIST = $(TILE_BUILD)/eco.v
FLAT_TILE_SPEF = $(TILE_BUILD)/parasitics/eco.spef
FLAT_TOP_NETLIST = $(TOP_BUILD)/eco.v
FLAT_TOP_SPEF = $(TOP_BUILD)/parasitics/eco.spef
FLAT_VIEWS = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)
FLAT_DIR = $(BACKEND_CHECKS)/flat

# $(call flat_run,MODE,CORNER,DIR,VIEWS,SUFFIX): one session, its log in DIR
# A suffix with _cc marks a crosstalk bound session.
flat_run = FLOW_SCRIPT=scripts/flat_timing.tcl FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) $(4) \
  FLAT_LIBERTY="$(TOP_BUILD)/views/fakeram7_64x256_$(2).lib $(TOP_BUILD)/views/fakeram_256x128_$(2).lib" \
  $(if $(findstring _cc,$(5)),$(PNR_BOUND_RUN),$(PNR_RUN)) > $(3)/flat_$(1)_$(2)$(5).log 2>&1

# $(call flat_session,MODE,CORNER,DIR,VIEWS,SUFFIX)
define flat_session
	@$(call flat_run,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
	  grep -E '^(parasitics|port|first|PASS|FAIL|FLAT TIMING|BOUND|CROSSTALK)' $(3)/flat_$(1)_$(2)$(5).log; \
	  if [ $$status != 0 ]; then grep -E '^Error|ERROR' $(3)/flat_$(1)_$(2)$(5).log \
	  || sed '1,/^FLAT TIMING/d' $(3)/flat_$(1)_$(2)$(5).log; \
	  echo "$(1) $(2)$(5) failed"; \
	  touch $(3)/failed_$(1)_$(2)$(5); fi
endef

# Every session runs, whatever the first ones show. The fast functional
# session reads the slow one's summary. The tile is also timed alone, under
# its own constraints.
# The crosstalk bound times setup at SS with every coupling capacitance at
# twice its value and hold at FF with none. It reports what misses and fails
# only when it cannot run.
flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	$(call flat_session,func,ss,$(FLAT_DIR),$(FLAT_VIEWS))
	$(call flat_session,func,ff,$(FLAT_DIR),$(FLAT_VIEWS))
	$(call flat_session,shift,ss,$(FLAT_DIR),$(FLAT_VIEWS))
	$(call flat_session,shift,ff,$(FLAT_DIR),$(FLAT_VIEWS))
	$(call flat_session,func,ss,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_LEVEL=tile,_tile)
	$(call flat_session,func,ff,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_LEVEL=tile,_tile)
	$(call flat_session,func,ss,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_COUPLING=2,_cc2)
	$(call flat_session,func,ff,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_COUPLING=0,_cc0)
	$(call flat_session,shift,ff,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_COUPLING=0,_cc0)
	$(call flat_session,func,ss,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_LEVEL=tile FLAT_COUPLING=2,_tile_cc2)
	$(call flat_session,func,ff,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_LEVEL=tile FLAT_COUPLING=0,_tile_cc0)
	$(call flat_session,shift,ff,$(FLAT_DIR),$(FLAT_VIEWS) FLAT_LEVEL=tile FLAT_COUPLING=0,_tile_cc0)
	@set -o pipefail; python3 scripts/worst_paths.py $(addprefix $(FLAT_DIR)/paths_,setup_func_ss.txt hold_func_ff.txt \
	  setup_tile_func_ss.txt hold_tile_func_ff.txt) | tee $(FLAT_DIR)/worst_paths.txt || touch $(FLAT_DIR)/failed_worst_paths
	@set -o pipefail; python3 scripts/worst_paths.py --count 20 $(addprefix $(FLAT_DIR)/bound_paths_,func_ss_cc2.txt \
	  func_ff_cc0.txt shift_ff_cc0.txt tile_func_ss_cc2.txt tile_func_ff_cc0.txt tile_shift_ff_cc0.txt) \
	  > $(FLAT_DIR)/bound_paths.txt || touch $(FLAT_DIR)/failed_bound_paths
	@if [ -f $(FLAT_DIR)/insertion.tsv ]; then set -o pipefail; python3 scripts/clock_insertion.py \
	  --flops $(FLAT_DIR)/insertion.tsv --table $(FLAT_DIR)/mdet_insertion_ss.tsv \
	  | tee $(FLAT_DIR)/clock_summary.txt; fi
	@if ls $(FLAT_DIR)/failed_* > /dev/null 2>&1; then echo "FLAT TIMING FAIL"; exit 1; fi
	@echo "FLAT TIMING PASS"

# bad inputs
# Each check must fail on a bad copy of the tile's inputs, with the line that
# names the fault, and pass the same item on the good input.
FAULTS_BACKEND := $(BACKEND_CHECKS)/faults
FAULT_NETLIST = $(SCAN_TILE_NETLIST)
FAULT_DEF = $(call latest_stage,$(TILE_BUILD),$(TARGET_STAGES),.def)
FAULT_DATABASE = $(call latest_stage,$(TILE_BUILD),$(CLOCK_STAGES),.odb)

# A neighbour that clocks its registers 400 ps ahead of the specification's
# 595 ps must fail the flat port check's hold at SS.
FLAT_FAULT_NEIGHBOUR = 195

# A neighbour 45 ps later than 595 ps must fail the 50 ps of port setup, and
# a tile timed with its coupling counted four times the bound.
FLAT_FAULT_NEIGHBOUR_LATE = 640

# $(call fault_caught,NAME,LOG,PATTERN,COMMAND)
define fault_caught
	@if $(4); then echo "MISSED $(1): the check passed"; exit 1; fi; \
	  found=$$(grep -m1 -E '$(3)' $(2)) || { echo "MISSED $(1): nothing in $(2) matches $(3)"; exit 1; }; \
	  echo "caught $(1): $$found"
endef

# $(call good_passes,NAME,LOG,PATTERN,COMMAND)
define good_passes
	@$(4); found=$$(grep -m1 -E '$(3)' $(2)) || { echo "good input fails $(1): nothing in $(2) matches $(3)"; exit 1; }; \
	  echo "good input passes $(1): $$found"
endef

# $(call clock_run,DIR,DATABASES): the clock report and its summary into DIR/summary.txt
clock_run = mkdir -p $(1) && FLOW_BLOCK=mdet_tile FLOW_SCRIPT=scripts/clock_report.tcl CLOCK_DATABASES="$(2)" CLOCK_LIBERTY= \
  CLOCK_OUT=$(1) $(PNR_RUN) > $(1)/summary.txt 2>&1 && python3 scripts/clock_insertion.py --flops $(1)/insertion.tsv \
  --table $(1)/insertion_table.tsv >> $(1)/summary.txt

# $(call targets_run,LOG,TILE_DEF,FLOORPLAN_TILE)
targets_run = python3 scripts/check_targets.py --tile-def $(2) --top-def $(addprefix $(TOP_BUILD)/,$(addsuffix .def,$(TARGET_STAGES))) \
  --floorplan-tile $(3) --floorplan-top $(TARGET_FLOORPLAN_TOP) $(TARGET_LEFS) > $(1)

check-faults-backend:
	@rm -rf $(FAULTS_BACKEND)
	@mkdir -p $(FAULTS_BACKEND)
	python3 tests/faults/backend_faults.py --out $(FAULTS_BACKEND) --netlist $(FAULT_NETLIST) --tile-def $(FAULT_DEF) \
	  --floorplan $(CHECKS_BUILD)/floorplan_tile.txt
	FAULT_DATABASE=$(FAULT_DATABASE) FAULT_OUT=$(FAULTS_BACKEND)/clock_delay.odb FLOW_SCRIPT=tests/faults/clock_delay.tcl \
	  $(PNR_RUN) > $(FAULTS_BACKEND)/clock_delay.log 2>&1 || { tail -20 $(FAULTS_BACKEND)/clock_delay.log; exit 1; }
	@grep 'takes its clock' $(FAULTS_BACKEND)/clock_delay.log

	@mkdir -p $(addprefix $(FAULTS_BACKEND)/,scan_good scan_bypass scan_tied)
	$(call good_passes,scan shift,$(FAULTS_BACKEND)/scan_good/sim.log,^SCAN SHIFT PASS,\
	  $(call scan_shift_run,$(FAULTS_BACKEND)/scan_good,$(SCAN_TILE_ARGUMENTS)))
	$(call fault_caught,scan_bypass,$(FAULTS_BACKEND)/scan_bypass/sim.log,^chain [0-9]+: [0-9]+ flops$(comma) .*expected,\
	  $(call scan_shift_run,$(FAULTS_BACKEND)/scan_bypass,$(subst $(FAULT_NETLIST),$(FAULTS_BACKEND)/scan_bypass.v,$(SCAN_TILE_ARGUMENTS))))
	$(call fault_caught,scan_tied,$(FAULTS_BACKEND)/scan_tied/sim.log,does not flush,\
	  $(call scan_shift_run,$(FAULTS_BACKEND)/scan_tied,$(subst $(FAULT_NETLIST),$(FAULTS_BACKEND)/scan_tied.v,$(SCAN_TILE_ARGUMENTS))))

	$(call good_passes,clock insertion,$(FAULTS_BACKEND)/clock_good/summary.txt,^PASS core_clk insertion,\
	  $(call clock_run,$(FAULTS_BACKEND)/clock_good,$(FAULT_DATABASE)))
	$(call fault_caught,clock_delay,$(FAULTS_BACKEND)/clock_delay/summary.txt,^FAIL core_clk insertion,\
	  $(call clock_run,$(FAULTS_BACKEND)/clock_delay,$(FAULTS_BACKEND)/clock_delay.odb))
	$(call fault_caught,clock_untreed,$(FAULTS_BACKEND)/clock_untreed/summary.txt,no clock tree,\
	  $(call clock_run,$(FAULTS_BACKEND)/clock_untreed,$(TILE_BUILD)/place.odb))

	$(call good_passes,SLVT share,$(FAULTS_BACKEND)/targets_good.txt,^PASS SLVT share$(comma) tile,\
	  $(call targets_run,$(FAULTS_BACKEND)/targets_good.txt,$(FAULT_DEF),$(TARGET_FLOORPLAN_TILE)))
	$(call fault_caught,tile_slvt,$(FAULTS_BACKEND)/targets_slvt.txt,^FAIL SLVT share$(comma) tile,\
	  $(call targets_run,$(FAULTS_BACKEND)/targets_slvt.txt,$(FAULTS_BACKEND)/tile_slvt.def,$(TARGET_FLOORPLAN_TILE)))
	$(call fault_caught,tile_spares,$(FAULTS_BACKEND)/targets_spares.txt,^FAIL spare cells$(comma) tile,\
	  $(call targets_run,$(FAULTS_BACKEND)/targets_spares.txt,$(FAULTS_BACKEND)/tile_spares.def,$(TARGET_FLOORPLAN_TILE)))
	$(call fault_caught,tile_rows_cut,$(FAULTS_BACKEND)/targets_rows_cut.txt,^FAIL tile utilization with spares,\
	  $(call targets_run,$(FAULTS_BACKEND)/targets_rows_cut.txt,$(FAULT_DEF),$(CHECKS_BUILD)/floorplan_tile.txt $(FAULTS_BACKEND)/tile_rows_cut.def))
	$(call fault_caught,floorplan_failed,$(FAULTS_BACKEND)/targets_floorplan.txt,^FAIL tile utilization,\
	  $(call targets_run,$(FAULTS_BACKEND)/targets_floorplan.txt,$(FAULT_DEF),$(FAULTS_BACKEND)/floorplan_tile_failed.txt $(TILE_BUILD)/gpl.def))

	$(call fault_caught,flat_missing_spef,$(FAULTS_BACKEND)/flat_missing.log,cannot run: missing .*absent/mdet.spef,\
	  FLOW_SCRIPT=scripts/flat_timing.tcl FLAT_MODE=func FLAT_CORNER=ss FLAT_OUT=$(FAULTS_BACKEND)/flat \
	  $(subst $(FLAT_TOP_SPEF),$(FAULTS_BACKEND)/absent/mdet.spef,$(FLAT_VIEWS)) FLAT_LIBERTY= \
	  $(PNR_RUN) > $(FAULTS_BACKEND)/flat_missing.log 2>&1)

	python3 scripts/strip_spares.py $(FAULTS_BACKEND)/equiv_swapped.v $(FAULTS_BACKEND)/equiv_swapped.nospares.v
	$(call fault_caught,equiv_swapped,$(FAULTS_BACKEND)/equiv_swapped.log,Verdict: NOT-EQUIVALENT,\
	  $(EQUIV_RUN) $(TILE) $(FAULTS_BACKEND)/equiv_swapped.nospares.v $(FAULTS_BACKEND)/equiv_swapped $(TILE_BUILD)/synth/stages \
	  $(TOOL_THREADS) core_clk $(TILE_RTL) > $(FAULTS_BACKEND)/equiv_swapped.log 2>&1)

	@mkdir -p $(FAULTS_BACKEND)/bound
	awk '/^\*CAP/ { inside = 1 } /^\*(RES|CONN|END)/ { inside = 0 } !(inside && NF == 4)' $(FLAT_TILE_SPEF) > $(FAULTS_BACKEND)/uncoupled.spef
	$(call fault_caught,bound_uncoupled,$(FAULTS_BACKEND)/bound/flat_func_ss_tile_cc2.log,no coupling capacitance,\
	  $(call flat_run,func,ss,$(FAULTS_BACKEND)/bound,$(subst $(FLAT_TILE_SPEF),$(FAULTS_BACKEND)/uncoupled.spef,$(FLAT_VIEWS)) \
	  FLAT_LEVEL=tile FLAT_COUPLING=2,_tile_cc2))

	@mkdir -p $(FAULTS_BACKEND)/flat_neighbour
	$(call fault_caught,flat_neighbour_early,$(FAULTS_BACKEND)/flat_neighbour/flat_func_ss.log,^FAIL port hold against neighbour_clk,\
	  FLAT_NEIGHBOUR_LATENCY=$(FLAT_FAULT_NEIGHBOUR) $(call flat_run,func,ss,$(FAULTS_BACKEND)/flat_neighbour,$(FLAT_VIEWS)))

	@mkdir -p $(FAULTS_BACKEND)/flat_neighbour_late $(FAULTS_BACKEND)/bound_doubled
	$(call fault_caught,flat_neighbour_late,$(FAULTS_BACKEND)/flat_neighbour_late/flat_func_ss.log,^FAIL port setup against neighbour_clk,\
	  FLAT_NEIGHBOUR_LATENCY=$(FLAT_FAULT_NEIGHBOUR_LATE) $(call flat_run,func,ss,$(FAULTS_BACKEND)/flat_neighbour_late,$(FLAT_VIEWS)))
	$(call fault_caught,bound_doubled,$(FAULTS_BACKEND)/bound_doubled/flat_func_ss_tile_cc4.log,^BOUND MISSED tile setup,\
	  $(call flat_run,func,ss,$(FAULTS_BACKEND)/bound_doubled,$(FLAT_VIEWS) FLAT_LEVEL=tile FLAT_COUPLING=4,_tile_cc4))

# whole sign-off
# Both levels from their sources to GDS and hand-off views, the sign-off
# command on each, and the project's own checks. Every part runs whatever the
# others give, and the target fails if any of them failed.
SIGNOFF_OWN_CHECKS := equiv-top equiv-tile-routed scan-shift-tile scan-shift-top clock-report-top check-floorplan-tile \
  check-floorplan-top check-targets flat-timing check-faults-backend check-faults-spares-tile check-faults-spares-top \
  bench-reset-order check-faults-reset-order bench-reset-order-gates-routed bench-mends check-faults-mends check-formal

.PHONY: signoff equiv-tile-routed
signoff:
	SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS)" bash scripts/signoff.sh

equiv-tile-routed:
	$(MAKE) --no-print-directory equiv-tile TILE_EQUIV_STAGE=eco
