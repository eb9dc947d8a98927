# Hand-off SDC of the top: the committed constraints with the routed top's
# clock arrivals written in as numbers, and its read-back. Included after
# scripts/backend_checks.mk, whose flat timing gives the figures to compare.

.PHONY: handoff-sdc check-handoff-sdc check-faults-handoff-sdc

HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_WORK ?= $(BACKEND_CHECKS)/handoff_sdc
HANDOFF_FLAT_DIR ?= $(FLAT_DIR)

# The routed top and tile, as flat timing reads them
HANDOFF_VIEWS = HANDOFF_TILE_NETLIST=$(FLAT_TILE_NETLIST) HANDOFF_TILE_SPEF=$(FLAT_TILE_SPEF) \
  HANDOFF_TOP_NETLIST=$(FLAT_TOP_NETLIST) HANDOFF_TOP_SPEF=$(FLAT_TOP_SPEF)
handoff_liberty = $(TOP_BUILD)/views/fakeram7_64x256_$(1).lib $(TOP_BUILD)/views/fakeram_256x128_$(1).lib

# The slow corner's file has the mode's plain name.
# $(call handoff_sdc_file,DIR,MODE,CORNER)
handoff_sdc_file = $(1)/mdet.$(2)$(if $(filter-out ss,$(3)),.$(3)).sdc

# generation
# One session a corner writes both modes' files. The fast one scales the
# neighbours' latency by the port registers' arrival that the slow one
# records, so the slow one comes first.
HANDOFF_GENERATE = $(HANDOFF_SDC_WORK)/generate

# $(call handoff_generate,CORNER)
define handoff_generate
	@HANDOFF_CORNER=$(1) HANDOFF_SDC_OUT=$(HANDOFF_SDC_DIR) HANDOFF_WORK=$(HANDOFF_GENERATE) $(HANDOFF_VIEWS) \
	  HANDOFF_LIBERTY="$(call handoff_liberty,$(1))" FLOW_SCRIPT=scripts/handoff_sdc.tcl \
	  $(PNR_RUN) > $(HANDOFF_GENERATE)/handoff_sdc_$(1).log 2>&1 \
	  || { grep -E '^Error|ERROR' $(HANDOFF_GENERATE)/handoff_sdc_$(1).log || tail -20 $(HANDOFF_GENERATE)/handoff_sdc_$(1).log; exit 1; }
	@grep -E '^(arrivals|wrote)' $(HANDOFF_GENERATE)/handoff_sdc_$(1).log
endef

handoff-sdc:
	@rm -rf $(HANDOFF_GENERATE)
	@mkdir -p $(HANDOFF_GENERATE) $(HANDOFF_SDC_DIR)
	$(call handoff_generate,ss)
	$(call handoff_generate,ff)

# read-back
# $(call handoff_check_run,MODE,CORNER,DIR,OUT): one session, its log as OUT.log
handoff_check_run = mkdir -p $(4) && HANDOFF_DIR=$(3) HANDOFF_SDC=$(call handoff_sdc_file,$(3),$(1),$(2)) \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$(4) HANDOFF_FLAT_DIR=$(HANDOFF_FLAT_DIR) $(HANDOFF_VIEWS) \
  HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" FLOW_SCRIPT=scripts/handoff_sdc_check.tcl $(PNR_RUN) > $(4).log 2>&1

# $(call handoff_check,MODE,CORNER)
define handoff_check
	@$(call handoff_check_run,$(1),$(2),$(HANDOFF_SDC_DIR),$(HANDOFF_SDC_WORK)/check_$(1)_$(2)); status=$$?; \
	  grep -E '^(PASS|FAIL|HANDOFF SDC)' $(HANDOFF_SDC_WORK)/check_$(1)_$(2).log; \
	  if [ $$status != 0 ]; then grep -E '^Error|ERROR' $(HANDOFF_SDC_WORK)/check_$(1)_$(2).log \
	  || tail -20 $(HANDOFF_SDC_WORK)/check_$(1)_$(2).log; echo "$(1) $(2) failed"; \
	  touch $(HANDOFF_SDC_WORK)/failed_$(1)_$(2); fi
endef

# Every session runs, whatever the first ones show.
check-handoff-sdc:
	@rm -rf $(addprefix $(HANDOFF_SDC_WORK)/,check_* failed_*)
	@mkdir -p $(HANDOFF_SDC_WORK)
	$(call handoff_check,func,ss)
	$(call handoff_check,func,ff)
	$(call handoff_check,shift,ss)
	$(call handoff_check,shift,ff)
	@if ls $(HANDOFF_SDC_WORK)/failed_* > /dev/null 2>&1; then echo "HANDOFF SDC CHECK FAIL"; exit 1; fi
	@echo "HANDOFF SDC CHECK PASS"

# bad inputs
# Each bad copy of the functional hand-off SDC stands in a folder of its own
# and must fail the read-back at SS with the line that names its fault.
HANDOFF_FAULTS = $(HANDOFF_SDC_WORK)/faults
HANDOFF_GOOD_SDC = $(call handoff_sdc_file,$(HANDOFF_SDC_DIR),func,ss)

# $(call handoff_fault,NAME,COMMAND): the bad copy from the good one on stdin
define handoff_fault
	@mkdir -p $(HANDOFF_FAULTS)/$(1)
	@$(2) < $(HANDOFF_GOOD_SDC) > $(HANDOFF_FAULTS)/$(1)/mdet.func.sdc
	@if cmp -s $(HANDOFF_GOOD_SDC) $(HANDOFF_FAULTS)/$(1)/mdet.func.sdc; then echo "MISSED $(1): the copy is unchanged"; exit 1; fi
endef

check-faults-handoff-sdc:
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	$(call good_passes,hand-off SDC,$(HANDOFF_FAULTS)/good.log,^HANDOFF SDC PASS,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_SDC_DIR),$(HANDOFF_FAULTS)/good))

	$(call handoff_fault,unconstrained,sed -E 's/ llr_ready([]}])/\1/')
	$(call fault_caught,unconstrained,$(HANDOFF_FAULTS)/unconstrained_check.log,^FAIL unconstrained ports: .*llr_ready,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/unconstrained,$(HANDOFF_FAULTS)/unconstrained_check))

	$(call handoff_fault,sourced,sed '1a source /opt/signoff/sdc.tcl')
	$(call fault_caught,sourced,$(HANDOFF_FAULTS)/sourced_check.log,^FAIL no source command: lines 2,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/sourced,$(HANDOFF_FAULTS)/sourced_check))

	$(call handoff_fault,tcl,sed '1a set budget 356')
	$(call fault_caught,tcl,$(HANDOFF_FAULTS)/tcl_check.log,^FAIL plain SDC: invalid command name .set.,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/tcl,$(HANDOFF_FAULTS)/tcl_check))

	$(call handoff_fault,late_neighbour,awk '/^set_clock_latency .*neighbour_clk/ { $$2 = sprintf("%.1f"$(comma) $$2 + 5) } { print }')
	$(call fault_caught,late_neighbour,$(HANDOFF_FAULTS)/late_neighbour_check.log,^FAIL port input .* setup against neighbour_clk,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/late_neighbour,$(HANDOFF_FAULTS)/late_neighbour_check))

	$(call handoff_fault,stale,sed -E '1$(comma)9 s/(ECO netlist sha256 )[0-9a-f]+/\1000000000000/')
	$(call fault_caught,stale,$(HANDOFF_FAULTS)/stale_check.log,^FAIL figures from the layout read here: not so for netlist,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/stale,$(HANDOFF_FAULTS)/stale_check))

# tile
# The tile's constraints, resolved on the routed tile and written as plain
# SDC, must read back alone with every port's slack as written.
HANDOFF_TILE_WORK = $(HANDOFF_SDC_WORK)/tile

# $(call handoff_tile_run,STEP,MODE,SDC)
handoff_tile_run = HANDOFF_STEP=$(1) HANDOFF_MODE=$(2) HANDOFF_TILE_SDC=$(3) HANDOFF_TILE_SUMMARY=$(HANDOFF_TILE_WORK)/$(2) \
  HANDOFF_TILE_NETLIST=$(FLAT_TILE_NETLIST) HANDOFF_TILE_SPEF=$(FLAT_TILE_SPEF) FLOW_SCRIPT=scripts/handoff_tile_sdc.tcl \
  $(PNR_RUN) > $(HANDOFF_TILE_WORK)/$(1)_$(2)$(4).log 2>&1

# $(call handoff_tile,STEP,MODE)
define handoff_tile
	@$(call handoff_tile_run,$(1),$(2),$(HANDOFF_SDC_DIR)/mdet_tile.$(2).sdc) \
	  || { grep -E '^Error|ERROR' $(HANDOFF_TILE_WORK)/$(1)_$(2).log || tail -20 $(HANDOFF_TILE_WORK)/$(1)_$(2).log; exit 1; }
	@grep -E '^(wrote .*: setup|TILE HANDOFF SDC)' $(HANDOFF_TILE_WORK)/$(1)_$(2).log
endef

.PHONY: handoff-tile-sdc check-faults-handoff-tile-sdc handoff
handoff-tile-sdc:
	@rm -rf $(HANDOFF_TILE_WORK)
	@mkdir -p $(HANDOFF_TILE_WORK) $(HANDOFF_SDC_DIR)
	$(call handoff_tile,write,func)
	$(call handoff_tile,check,func)
	$(call handoff_tile,write,shift)
	$(call handoff_tile,check,shift)

# A copy without feed_start's input delays must fail the read-back.
check-faults-handoff-tile-sdc: handoff-tile-sdc
	grep -v 'feed_start}\]$$' $(HANDOFF_SDC_DIR)/mdet_tile.func.sdc > $(HANDOFF_TILE_WORK)/untimed.sdc
	$(call fault_caught,tile_untimed_port,$(HANDOFF_TILE_WORK)/check_func_untimed.log,ports without a timed path.*feed_start,\
	  $(call handoff_tile_run,check,func,$(HANDOFF_TILE_WORK)/untimed.sdc,_untimed))

# hand-off folder
# Both levels' views from the routed layout, with the per-flop insertion at
# FF from the flat timing, in one folder with a listing.
HANDOFF_DIR := build/handoff

handoff:
	$(MAKE) --no-print-directory gds-tile views-tile gds-top views-top
	test -f $(FLAT_DIR)/insertion_ff.tsv || $(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory handoff-sdc check-handoff-sdc handoff-tile-sdc
	python3 scripts/handoff_package.py --tile $(TILE_BUILD) --top $(TOP_BUILD) --sdc $(HANDOFF_SDC_DIR) --flat $(FLAT_DIR) --out $(HANDOFF_DIR)
