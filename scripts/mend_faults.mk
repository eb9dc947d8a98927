# The top's bench on the LLR limits, the channel rate and short ring resets

# bench-mends runs the three tests on the RTL. check-faults-mends runs them on
# the RTL and on copies of it with one defect each put back by a patch in
# tests/faults, and each copy must fail its test with the test's own line.
MENDS_BUILD = $(or $(CHECKS_BUILD),build/checks)/mends
MENDS_RTL = rtl
MENDS_DESIGN = design.json
MENDS_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv))
MENDS_RUNS = +test=llr_limits +test=channel_rate +test=ring_reset_short

# faults: each patch's run and the line it must fail with
MENDS_RUN_llr_sum_narrow = +test=llr_limits
MENDS_LINE_llr_sum_narrow = pair 1 \(index 41\): LLR mismatch: B18 got -41 expected 41
MENDS_RUN_channel_spacing_long = +test=channel_rate
MENDS_LINE_channel_spacing_long = accepted 129 cycles after the previous channel, expected 128
MENDS_RUN_ring_reset_raw_pin = +test=ring_reset_short
MENDS_LINE_ring_reset_raw_pin = the reset values before the ring node's first apply after its reset

.PHONY: bench-mends check-faults-mends

# A run passes only on a clean exit with the bench's pass line. With --expect
# it must instead end on the bench's fail line, and that line must match.
define MENDS_BENCH
import argparse, json, os, re, shlex, signal, subprocess, sys, time

parser = argparse.ArgumentParser()
for option in ("--design", "--rtl", "--runs", "--build", "--simulator", "--models", "--name"):
    parser.add_argument(option, required=True)
parser.add_argument("--expect")
options = parser.parse_args()


def stop(message):
    print(f"MENDS FAIL: {options.name}: {message}")
    sys.exit(1)


# design.json's bench, with its RTL from the folder given
design = json.load(open(options.design))
bench = design["bench"]
folder = options.rtl.rstrip("/")
files = [folder + name[3:] if name.startswith("rtl/") else name for name in design["files"]] + bench["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    stop(f"missing {' '.join(missing)}")
runs = options.runs.split()
if not runs:
    stop("no runs given")
for run in runs:
    name = re.fullmatch(r"\+test=(\w+)", run)
    if not name or not os.path.isfile(f"tests/cases/top_{name.group(1)}.hex"):
        stop(f"run {run} names no case file in tests/cases")

os.makedirs(options.build, exist_ok=True)
command = shlex.split(options.simulator) + [bench["timescale"], "--top", bench["top"]] + files + options.models.split()
failed = 0
for run in runs:
    test = run.split("=", 1)[1]
    log = os.path.join(options.build, f"{test}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command + [run], stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            stop(f"the simulator does not start: {error}")
        try:
            status = process.wait(timeout=bench["seconds"])
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            status = None
    took = f"{time.monotonic() - start:.1f} s"
    lines = open(log, errors="replace").read().splitlines()
    reason = None
    if "BENCH FAIL" in lines:
        at = lines.index("BENCH FAIL")
        reason = lines[at - 1] if at > 0 else "BENCH FAIL"

    if status is None:
        outcome = f"no end within {bench['seconds']} s"
    elif options.expect is None and status == 0 and reason is None and "BENCH PASS" in lines:
        outcome = None
    elif options.expect is None:
        outcome = reason or f"exit {status}, no BENCH PASS line, last line: {lines[-1] if lines else 'none'}"
    elif reason is None:
        outcome = f"exit {status} without the bench's fail line, last line: {lines[-1] if lines else 'none'}"
    elif status == 0:
        outcome = f"exit 0 after the bench's fail line: {reason}"
    elif not re.search(options.expect, reason):
        outcome = f"failed without '{options.expect}': {reason}"
    else:
        outcome = None

    if outcome is not None:
        failed += 1
        word = "MISSED" if options.expect else "FAIL"
        print(f"{word} {options.name} {run} ({took}): {outcome}"[:400])
    elif options.expect:
        print(f"caught {options.name} {run} ({took}): {reason}"[:400])
    else:
        print(f"PASS {options.name} {run} ({took})")
if failed:
    sys.exit(1)
endef

MENDS_ARGUMENTS = --design $(MENDS_DESIGN) --simulator "$(SIM_RUN) $(SIM_TIMESCALE)" --models "$(MENDS_MODELS)"

bench-mends check-faults-mends: export MENDS_BENCH_PY = $(value MENDS_BENCH)

bench-mends:
	@rm -rf $(MENDS_BUILD)/bench
	@mkdir -p $(MENDS_BUILD)/bench
	@set -o pipefail; { \
	  python3 -B -c "$$MENDS_BENCH_PY" $(MENDS_ARGUMENTS) --name $(MENDS_RTL) --rtl $(MENDS_RTL) --runs "$(MENDS_RUNS)" \
	    --build $(MENDS_BUILD)/bench 2>&1 && echo "BENCH MENDS PASS: $(words $(MENDS_RUNS)) runs on $(MENDS_RTL)"; \
	} | tee $(MENDS_BUILD)/bench/summary.txt

# $(call mends_fault,NAME): a copy of the RTL with the patch applied exactly,
# which must fail its run with its line
define mends_fault
	@mkdir -p $(MENDS_BUILD)/faults/$(1)
	@cp -r $(MENDS_RTL) $(MENDS_BUILD)/faults/$(1)/rtl
	@patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(MENDS_BUILD)/faults/$(1) < tests/faults/$(1).patch \
	  || { echo "MENDS FAIL: tests/faults/$(1).patch does not apply to $(MENDS_RTL)" | tee -a $(MENDS_BUILD)/faults/summary.txt; exit 1; }
	@! diff -rq $(MENDS_RTL) $(MENDS_BUILD)/faults/$(1)/rtl > /dev/null \
	  || { echo "MENDS FAIL: tests/faults/$(1).patch changes nothing" | tee -a $(MENDS_BUILD)/faults/summary.txt; exit 1; }
	@set -o pipefail; python3 -B -c "$$MENDS_BENCH_PY" $(MENDS_ARGUMENTS) --name $(1) --rtl $(MENDS_BUILD)/faults/$(1)/rtl \
	  --runs "$(MENDS_RUN_$(1))" --expect "$(MENDS_LINE_$(1))" --build $(MENDS_BUILD)/faults/$(1)/logs 2>&1 \
	  | tee -a $(MENDS_BUILD)/faults/summary.txt
endef

check-faults-mends:
	@rm -rf $(MENDS_BUILD)/faults
	@mkdir -p $(MENDS_BUILD)/faults
	@set -o pipefail; python3 -B -c "$$MENDS_BENCH_PY" $(MENDS_ARGUMENTS) --name $(MENDS_RTL) --rtl $(MENDS_RTL) \
	  --runs "$(MENDS_RUNS)" --build $(MENDS_BUILD)/faults/good 2>&1 \
	  | tee -a $(MENDS_BUILD)/faults/summary.txt
	$(call mends_fault,llr_sum_narrow)
	$(call mends_fault,channel_spacing_long)
	$(call mends_fault,ring_reset_raw_pin)
	@echo "MENDS FAULTS PASS: every fault caught, and $(MENDS_RTL) passes their runs" | tee -a $(MENDS_BUILD)/faults/summary.txt
