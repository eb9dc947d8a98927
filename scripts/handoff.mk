# Hand-off SDC of the top: the committed constraints with the reference pins
# of the routed top written in, and its read-back. Included after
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
# One session a mode and corner. The fast functional one scales the
# neighbours' latency by the port registers' arrival that the slow one
# records, so the slow ones come first, two at once.
HANDOFF_GENERATE = $(HANDOFF_SDC_WORK)/generate

# $(call handoff_generate_run,MODE,CORNER)
handoff_generate_run = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_OUT=$(HANDOFF_SDC_DIR) HANDOFF_WORK=$(HANDOFF_GENERATE) \
  $(HANDOFF_VIEWS) HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" FLOW_SCRIPT=scripts/handoff_sdc.tcl \
  $(PNR_RUN) > $(HANDOFF_GENERATE)/handoff_sdc_$(1)_$(2).log 2>&1

# $(call handoff_generate_log,MODE,CORNER,STATUS)
handoff_generate_log = grep -E '^(reference pin|port registers|wrote)' $(HANDOFF_GENERATE)/handoff_sdc_$(1)_$(2).log; \
  if [ $(3) != 0 ]; then grep -E '^Error|ERROR' $(HANDOFF_GENERATE)/handoff_sdc_$(1)_$(2).log \
  || tail -20 $(HANDOFF_GENERATE)/handoff_sdc_$(1)_$(2).log; echo "hand-off SDC in $(1) at $(2) failed"; fi

# $(call handoff_pair,COMMAND,COMMAND,LOG,LOG): two sessions at once, each
# reported, and the recipe fails after both if either did.
define handoff_pair
	@$(1) & first=$$!; $(2) & second=$$!; \
	  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	  $(call $(3),$$first_status); $(call $(4),$$second_status); \
	  [ $$first_status = 0 ] && [ $$second_status = 0 ]
endef

handoff_generate_func_ss = $(call handoff_generate_log,func,ss,$(1))
handoff_generate_shift_ss = $(call handoff_generate_log,shift,ss,$(1))
handoff_generate_func_ff = $(call handoff_generate_log,func,ff,$(1))
handoff_generate_shift_ff = $(call handoff_generate_log,shift,ff,$(1))

handoff-sdc:
	@rm -rf $(HANDOFF_GENERATE)
	@mkdir -p $(HANDOFF_GENERATE) $(HANDOFF_SDC_DIR)
	$(call handoff_pair,$(call handoff_generate_run,func,ss),$(call handoff_generate_run,shift,ss),\
	  handoff_generate_func_ss,handoff_generate_shift_ss)
	$(call handoff_pair,$(call handoff_generate_run,func,ff),$(call handoff_generate_run,shift,ff),\
	  handoff_generate_func_ff,handoff_generate_shift_ff)

# read-back
# Each mode and corner is read twice in the same kind of session: the
# committed constraints, as flat timing reads them, give every port's slack
# in a table, and the hand-off SDC, read alone, must give the same.
# $(call handoff_reference_run,MODE,CORNER,TABLE): the committed reading, its log as TABLE.log
handoff_reference_run = mkdir -p $(dir $(3)) && HANDOFF_READ=committed HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_OUT=$(basename $(3)) HANDOFF_REFERENCE=$(3) $(HANDOFF_VIEWS) HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" \
  FLOW_SCRIPT=scripts/handoff_sdc_check.tcl $(PNR_RUN) > $(3).log 2>&1

# $(call handoff_check_run,MODE,CORNER,DIR,OUT,TABLE): one session, its log as OUT.log
handoff_check_run = mkdir -p $(4) && HANDOFF_DIR=$(3) HANDOFF_SDC=$(call handoff_sdc_file,$(3),$(1),$(2)) \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$(4) HANDOFF_REFERENCE=$(strip $(5)) HANDOFF_FLAT_DIR=$(HANDOFF_FLAT_DIR) \
  $(HANDOFF_VIEWS) HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" FLOW_SCRIPT=scripts/handoff_sdc_check.tcl \
  $(PNR_RUN) > $(4).log 2>&1

# A session that ends without its verdict or its comparison with the
# committed constraints fails as well as one that reports a fault.
# $(call handoff_reference_log,MODE,CORNER,STATUS)
handoff_reference_log = log=$(HANDOFF_SDC_WORK)/committed_$(1)_$(2).tsv.log; grep -E '^HANDOFF SDC REFERENCE' $$log; \
  if [ $(3) != 0 ] || ! grep -q '^HANDOFF SDC REFERENCE' $$log; then grep -E '^Error|ERROR' $$log || tail -20 $$log; \
  echo "committed constraints in $(1) at $(2) failed"; touch $(HANDOFF_SDC_WORK)/failed_committed_$(1)_$(2); fi

# $(call handoff_check_log,MODE,CORNER,STATUS)
handoff_check_log = log=$(HANDOFF_SDC_WORK)/check_$(1)_$(2).log; grep -E '^(PASS|FAIL|HANDOFF SDC)' $$log; \
  if [ $(3) != 0 ] || ! grep -q '^PASS ports against the committed constraints' $$log \
  || ! grep -q '^HANDOFF SDC PASS' $$log; then grep -E '^Error|ERROR' $$log || tail -20 $$log; \
  echo "$(1) $(2) failed"; touch $(HANDOFF_SDC_WORK)/failed_$(1)_$(2); fi

handoff_reference_func_ss = $(call handoff_reference_log,func,ss,$(1))
handoff_reference_func_ff = $(call handoff_reference_log,func,ff,$(1))
handoff_reference_shift_ss = $(call handoff_reference_log,shift,ss,$(1))
handoff_reference_shift_ff = $(call handoff_reference_log,shift,ff,$(1))
handoff_check_func_ss = $(call handoff_check_log,func,ss,$(1))
handoff_check_func_ff = $(call handoff_check_log,func,ff,$(1))
handoff_check_shift_ss = $(call handoff_check_log,shift,ss,$(1))
handoff_check_shift_ff = $(call handoff_check_log,shift,ff,$(1))

# $(call handoff_reference,MODE,CORNER) and $(call handoff_check,MODE,CORNER): the commands
handoff_reference = $(call handoff_reference_run,$(1),$(2),$(HANDOFF_SDC_WORK)/committed_$(1)_$(2).tsv)
handoff_check = $(call handoff_check_run,$(1),$(2),$(HANDOFF_SDC_DIR),$(HANDOFF_SDC_WORK)/check_$(1)_$(2),\
  $(HANDOFF_SDC_WORK)/committed_$(1)_$(2).tsv)

# Every session runs, whatever the first ones show, two at once.
check-handoff-sdc:
	@rm -rf $(addprefix $(HANDOFF_SDC_WORK)/,check_* committed_* failed_*)
	@mkdir -p $(HANDOFF_SDC_WORK)
	-$(call handoff_pair,$(call handoff_reference,func,ss),$(call handoff_reference,func,ff),\
	  handoff_reference_func_ss,handoff_reference_func_ff)
	-$(call handoff_pair,$(call handoff_reference,shift,ss),$(call handoff_reference,shift,ff),\
	  handoff_reference_shift_ss,handoff_reference_shift_ff)
	-$(call handoff_pair,$(call handoff_check,func,ss),$(call handoff_check,func,ff),\
	  handoff_check_func_ss,handoff_check_func_ff)
	-$(call handoff_pair,$(call handoff_check,shift,ss),$(call handoff_check,shift,ff),\
	  handoff_check_shift_ss,handoff_check_shift_ff)
	@if ls $(HANDOFF_SDC_WORK)/failed_* > /dev/null 2>&1; then echo "HANDOFF SDC CHECK FAIL"; exit 1; fi
	@echo "HANDOFF SDC CHECK PASS"

# bad inputs
# Each bad copy of the functional hand-off SDC stands in a folder of its own
# and must fail the read-back at SS with the line that names its fault. The
# committed constraints are read once for all of them, and a copy of their
# table cut short must fail as well.
HANDOFF_FAULTS = $(HANDOFF_SDC_WORK)/faults
HANDOFF_GOOD_SDC = $(call handoff_sdc_file,$(HANDOFF_SDC_DIR),func,ss)
HANDOFF_FAULT_TABLE = $(HANDOFF_FAULTS)/committed_func_ss.tsv

# $(call handoff_fault,NAME,COMMAND): the bad copy from the good one on stdin
define handoff_fault
	@mkdir -p $(HANDOFF_FAULTS)/$(1)
	@$(2) < $(HANDOFF_GOOD_SDC) > $(HANDOFF_FAULTS)/$(1)/mdet.func.sdc
	@if cmp -s $(HANDOFF_GOOD_SDC) $(HANDOFF_FAULTS)/$(1)/mdet.func.sdc; then echo "MISSED $(1): the copy is unchanged"; exit 1; fi
endef

# $(call handoff_fault_run,NAME): the read-back of a bad copy
handoff_fault_run = $(call handoff_check_run,func,ss,$(HANDOFF_FAULTS)/$(1),$(HANDOFF_FAULTS)/$(1)_check,$(HANDOFF_FAULT_TABLE))

check-faults-handoff-sdc:
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)
	$(call good_passes,committed constraints,$(HANDOFF_FAULT_TABLE).log,^HANDOFF SDC REFERENCE,\
	  $(call handoff_reference_run,func,ss,$(HANDOFF_FAULT_TABLE)))
	$(call good_passes,hand-off SDC,$(HANDOFF_FAULTS)/good.log,^HANDOFF SDC PASS,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_SDC_DIR),$(HANDOFF_FAULTS)/good,$(HANDOFF_FAULT_TABLE)))

	$(call handoff_fault,unconstrained,sed -E 's/ llr_ready([]}])/\1/')
	$(call fault_caught,unconstrained,$(HANDOFF_FAULTS)/unconstrained_check.log,^FAIL unconstrained ports: .*llr_ready,\
	  $(call handoff_fault_run,unconstrained))

	$(call handoff_fault,sourced,sed '1a source /opt/signoff/sdc.tcl')
	$(call fault_caught,sourced,$(HANDOFF_FAULTS)/sourced_check.log,^FAIL no source command: lines 2,\
	  $(call handoff_fault_run,sourced))

	$(call handoff_fault,tcl,sed '1a set budget 356')
	$(call fault_caught,tcl,$(HANDOFF_FAULTS)/tcl_check.log,^FAIL plain SDC: invalid command name .set.,\
	  $(call handoff_fault_run,tcl))

	$(call handoff_fault,late_neighbour,awk '/^set_clock_latency .*neighbour_clk/ { $$2 = sprintf("%.1f"$(comma) $$2 + 5) } { print }')
	$(call fault_caught,late_neighbour,$(HANDOFF_FAULTS)/late_neighbour_check.log,^FAIL port input .* setup against neighbour_clk,\
	  $(call handoff_fault_run,late_neighbour))

	$(call handoff_fault,stale,sed -E '1$(comma)9 s/(ECO netlist sha256 )[0-9a-f]+/\1000000000000/')
	$(call fault_caught,stale,$(HANDOFF_FAULTS)/stale_check.log,^FAIL figures from the layout read here: not so for netlist,\
	  $(call handoff_fault_run,stale))

	@head -n -10 $(HANDOFF_FAULT_TABLE) > $(HANDOFF_FAULTS)/short_table.tsv
	$(call fault_caught,short_table,$(HANDOFF_FAULTS)/short_table_check.log,short_table.tsv is cut short,\
	  $(call handoff_check_run,func,ss,$(HANDOFF_SDC_DIR),$(HANDOFF_FAULTS)/short_table_check,$(HANDOFF_FAULTS)/short_table.tsv))

	$(call handoff_fault,budget,sed -E 's/^(set_input_delay -clock ring_clk -reference_pin .*\] )0( \[get_ports \{scan_in\[87\]\}\])$$/\11\2/')
	$(call fault_caught,budget,$(HANDOFF_FAULTS)/budget_check.log,^FAIL port scan_in\[87\] hold: .* under the hand-off SDC,\
	  $(call handoff_fault_run,budget))

# tile
# The tile's constraints, resolved on the routed tile at each corner and
# written as plain SDC, must read back alone with every port's slack as
# written.
HANDOFF_TILE_WORK = $(HANDOFF_SDC_WORK)/tile

# $(call handoff_tile_sdc_file,MODE,CORNER)
handoff_tile_sdc_file = $(HANDOFF_SDC_DIR)/mdet_tile.$(1)$(if $(filter-out ss,$(2)),.$(2)).sdc

# $(call handoff_tile_run,STEP,MODE,CORNER,SDC,SUFFIX)
handoff_tile_run = HANDOFF_STEP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_TILE_SDC=$(4) \
  HANDOFF_TILE_SUMMARY=$(HANDOFF_TILE_WORK)/$(2)_$(3) HANDOFF_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  HANDOFF_TILE_SPEF=$(FLAT_TILE_SPEF) FLOW_SCRIPT=scripts/handoff_tile_sdc.tcl \
  $(PNR_RUN) > $(HANDOFF_TILE_WORK)/$(1)_$(2)_$(3)$(5).log 2>&1

# $(call handoff_tile,STEP,MODE,CORNER)
define handoff_tile
	@$(call handoff_tile_run,$(1),$(2),$(3),$(call handoff_tile_sdc_file,$(2),$(3))) \
	  || { grep -E '^Error|ERROR' $(HANDOFF_TILE_WORK)/$(1)_$(2)_$(3).log || tail -20 $(HANDOFF_TILE_WORK)/$(1)_$(2)_$(3).log; exit 1; }
	@grep -E '^(wrote .*: setup|TILE HANDOFF SDC)' $(HANDOFF_TILE_WORK)/$(1)_$(2)_$(3).log
endef

.PHONY: handoff-tile-sdc check-faults-handoff-tile-sdc handoff
handoff-tile-sdc:
	@rm -rf $(HANDOFF_TILE_WORK)
	@mkdir -p $(HANDOFF_TILE_WORK) $(HANDOFF_SDC_DIR)
	$(call handoff_tile,write,func,ss)
	$(call handoff_tile,check,func,ss)
	$(call handoff_tile,write,shift,ss)
	$(call handoff_tile,check,shift,ss)
	$(call handoff_tile,write,func,ff)
	$(call handoff_tile,check,func,ff)
	$(call handoff_tile,write,shift,ff)
	$(call handoff_tile,check,shift,ff)

# A copy without feed_start's input delays must fail the read-back.
check-faults-handoff-tile-sdc: handoff-tile-sdc
	grep -v 'feed_start}\]$$' $(HANDOFF_SDC_DIR)/mdet_tile.func.sdc > $(HANDOFF_TILE_WORK)/untimed.sdc
	$(call fault_caught,tile_untimed_port,$(HANDOFF_TILE_WORK)/check_func_ss_untimed.log,ports without a timed path.*feed_start,\
	  $(call handoff_tile_run,check,func,ss,$(HANDOFF_TILE_WORK)/untimed.sdc,_untimed))

# hand-off folder
# Both levels' views from the routed layout, with the per-flop insertion at
# FF from the flat timing and each level's spare cell map from the spare
# check, in one folder with a listing. Earlier releases are rebuilt from
# their own release commit, as the README says.
HANDOFF_RELEASE := 2.2

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory gds-tile views-tile gds-top views-top
	test -f $(FLAT_DIR)/insertion_ff.tsv || $(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory handoff-sdc check-handoff-sdc handoff-tile-sdc
	$(call spare_check,mdet_tile,$(TILE_BUILD)/eco.def,$(SPARE_TILE_LEFS),$(TILE_BUILD)/spares)
	$(call spare_check,mdet,$(TOP_BUILD)/eco.def,$(SPARE_TOP_LEFS),$(TOP_BUILD)/spares)
	python3 scripts/handoff_package.py --release $(HANDOFF_RELEASE) --tile $(TILE_BUILD) --top $(TOP_BUILD) --sdc $(HANDOFF_SDC_DIR) \
	  --flat $(FLAT_DIR) --out build/handoff
