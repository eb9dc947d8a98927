# The top's bench at three tiles per orientation

# The RTL is built at four tiles per orientation. These runs compile a copy of
# its package with three, beside the other RTL files as they are, and run the
# bench from the build folder, where the cases for three are written. The
# bench reads its cases from tests/cases under the folder it runs in.
TILES3_BUILD ?= build/tiles3
TILES3_PACKAGE = rtl/mdet_pkg.sv
TILES3_DESIGN = design.json
TILES3_PER_ORIENTATION = 3
TILES3_CYCLES_PER_VECTOR = 22
TILES3_LATENCY_BOUND = 70
TILES3_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/macros/*.sv))

# runs of design.json's bench, one word each, and the one that measures the rate
TILES3_RUNS = +test=workload +test=qam16
TILES3_RATE_RUN = +test=workload

.PHONY: bench-tiles3 check-faults-tiles3

define TILES3_BENCH
import argparse, filecmp, functools, json, os, re, shlex, signal, subprocess, sys, time

parser = argparse.ArgumentParser()
for option in ("--design", "--build", "--package", "--tiles", "--cycles", "--latency", "--rate-run", "--runs",
               "--simulator", "--models"):
    parser.add_argument(option, required=True)
options = parser.parse_args()
begin = time.monotonic()
build = os.path.abspath(options.build)


def stop(message):
    print(f"BENCH TILES3 FAIL: {message}")
    sys.exit(1)


# design.json's bench
design = json.load(open(options.design))
bench = design["bench"]
files = [os.path.abspath(name) for name in design["files"] + bench["files"]]
packages = [name for name in files if os.path.basename(name) == "mdet_pkg.sv"]
if len(packages) != 1:
    stop(f"mdet_pkg.sv is not among {options.design}'s files exactly once")
package = packages[0]
runs = options.runs.split()
missing = [run for run in runs if run not in bench["plusargs"]]
if missing or not runs:
    stop(f"not a run of design.json's bench: {' '.join(missing)}" if missing else "no runs given")
if options.rate_run not in runs:
    stop(f"the rate run {options.rate_run} is not among the runs")
names = {}
for run in runs:
    match = re.fullmatch(r"\+test=(\w+)", run)
    if not match:
        stop(f"run {run} names no test")
    names[run] = match.group(1)
tiles = int(options.tiles)
latency_bound = int(options.latency)

# package copy
# Only the exact line is replaced, so that a package that has moved on stops
# the run instead of being built at the wrong size.
line = "  localparam int TILES_PER_ORIENTATION = 4;"
text = open(options.package).read().split("\n")
found = [number for number, entry in enumerate(text) if entry == line]
if len(found) != 1:
    stop(f"{options.package} holds the line '{line.strip()}' {len(found)} times, not once")
text[found[0]] = f"  localparam int TILES_PER_ORIENTATION = {tiles};"
copy = os.path.join(build, "rtl", "mdet_pkg.sv")
os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    handle.write("\n".join(text))
files[files.index(package)] = copy
print(f"package: {copy} at {tiles} tiles per orientation")

# cases
# The generator has no tile count of its own, so the model's detection and
# the generator's slot length are set to this one before it runs.
sys.path.insert(0, os.path.abspath("model"))
import gen_cases
if not hasattr(gen_cases, "SLOT_CYCLES") or not hasattr(gen_cases.model, "detect"):
    stop("the generator no longer has SLOT_CYCLES and model.detect to set")
gen_cases.model.detect = functools.partial(gen_cases.model.detect, tiles_per_orientation=tiles)
gen_cases.SLOT_CYCLES = -(-64 // tiles)
cases = os.path.join(build, "tests", "cases")
os.makedirs(cases, exist_ok=True)
for name in names.values():
    if name not in gen_cases.SCENARIOS:
        stop(f"the generator has no scenario {name}")
    path = os.path.join(cases, f"top_{name}.hex")
    count = gen_cases.write_scenario(path, gen_cases.SCENARIOS[name]())
    committed = os.path.join("tests", "cases", f"top_{name}.hex")
    same = os.path.exists(committed) and filecmp.cmp(path, committed, shallow=False)
    print(f"cases: {path}, {count} records, {'equal to' if same else 'not equal to'} {committed}")

# runs
simulator = shlex.split(options.simulator)
models = [os.path.abspath(name) for name in options.models.split()]
logs = os.path.join(build, "logs")
os.makedirs(logs, exist_ok=True)
passed = 0
for run in runs:
    name = names[run]
    command = simulator + [bench["timescale"], "--top", bench["top"]] + files + models + [run]
    with open(os.path.join(logs, f"{name}.cmd"), "w") as handle:
        handle.write(f"cd {build} && {shlex.join(command)}\n")
    log = os.path.join(logs, f"{name}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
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

    problems = []
    if status is None:
        problems.append(f"no end within {bench['seconds']} s")
    elif "BENCH FAIL" in lines:
        at = lines.index("BENCH FAIL")
        problems.append(lines[at - 1] if at > 0 else "BENCH FAIL")
    elif status != 0:
        problems.append(f"exit {status}, last line: {lines[-1] if lines else 'none'}")
    elif "BENCH PASS" not in lines:
        problems.append(f"no BENCH PASS line, last line: {lines[-1] if lines else 'none'}")

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.M))
    worst = re.search(r"^test \w+: (\d+) pairs checked, .*worst latency (\d+) cycles over \d+ pairs$",
                      "\n".join(lines), re.M)
    latency = figures.get("latency_cycles", worst.group(2) if worst else None)
    rate = figures.get("cycles_per_vector")
    shown = []
    if not problems:
        if run == options.rate_run:
            if rate is None:
                problems.append("no cycles per vector printed")
            elif rate != options.cycles:
                problems.append(f"{rate} cycles per vector, expected {options.cycles}")
            else:
                shown.append(f"FIGURE cycles_per_vector {rate}")
            if "latency_cycles" not in figures:
                problems.append("no FIGURE latency_cycles printed")
        elif rate is not None:
            shown.append(f"{rate} cycles per vector, not judged")
        if latency is None:
            problems.append("no latency printed")
        elif not latency.isdigit():
            problems.append(f"latency '{latency}' is not a number of cycles")
        elif int(latency) > latency_bound:
            problems.append(f"worst latency {latency} cycles, above {latency_bound}")
        elif "latency_cycles" in figures:
            shown.append(f"FIGURE latency_cycles {latency}")
        else:
            shown.append(f"worst latency {latency} cycles")
        if not worst or int(worst.group(1)) == 0:
            problems.append("no pairs checked")
        else:
            shown.append(f"{worst.group(1)} pairs checked")

    if problems:
        print(f"FAIL {run} ({took}): {'; '.join(problems)}"[:300])
    else:
        passed += 1
        print(f"PASS {run} ({took}): {', '.join(shown)}")

took = f"{time.monotonic() - begin:.1f} s"
if passed != len(runs):
    stop(f"{passed} of {len(runs)} runs passed at {tiles} tiles per orientation ({took})")
print(f"BENCH TILES3 PASS: {passed} of {len(runs)} runs at {tiles} tiles per orientation ({took})")
endef

TILES3_ARGUMENTS = --design $(TILES3_DESIGN) --package $(TILES3_PACKAGE) --tiles $(TILES3_PER_ORIENTATION) --cycles $(TILES3_CYCLES_PER_VECTOR) \
  --latency $(TILES3_LATENCY_BOUND) --runs "$(TILES3_RUNS)" --rate-run $(TILES3_RATE_RUN) \
  --simulator "$(SIM_RUN) $(SIM_TIMESCALE)" --models "$(TILES3_MODELS)"

bench-tiles3 check-faults-tiles3: export TILES3_BENCH_PY = $(value TILES3_BENCH)

bench-tiles3:
	@test -n "$(TILES3_BUILD)" || { echo "BENCH TILES3 FAIL: TILES3_BUILD is empty"; exit 1; }
	@rm -rf $(TILES3_BUILD)/rtl $(TILES3_BUILD)/tests $(TILES3_BUILD)/logs
	@mkdir -p $(TILES3_BUILD)
	@set -o pipefail; python3 -B -c "$$TILES3_BENCH_PY" --build $(TILES3_BUILD) $(TILES3_ARGUMENTS) 2>&1 \
	  | tee $(TILES3_BUILD)/summary.txt

# bad inputs
# Each must fail with the line that names its fault, and the good package
# must pass the same runs. The faults' packages keep the line at four, which
# the run replaces.
TILES3_FAULTS = $(TILES3_BUILD)/faults
TILES3_FOUR_TILES_LINE = ^FAIL \+test=workload .*: 16 cycles per vector, expected 22
TILES3_LATENCY_LINE = ^FAIL \+test=workload .*: worst latency [0-9]+ cycles, above 60
TILES3_TWICE_LINE = ^BENCH TILES3 FAIL: .* holds the line .* 2 times, not once
TILES3_SHORT_SLOT_LINE = ^FAIL \+test=workload .*: .*LLR mismatch

# $(call tiles3_run,NAME,ARGUMENTS)
tiles3_run = python3 -B -c "$$TILES3_BENCH_PY" $(TILES3_ARGUMENTS) --build $(TILES3_FAULTS)/$(1) $(2) \
  > $(TILES3_FAULTS)/$(1).txt 2>&1

# $(call tiles3_caught,NAME,PATTERN,ARGUMENTS)
define tiles3_caught
	@set -o pipefail; { \
	  if $(call tiles3_run,$(1),$(3)); then cat $(TILES3_FAULTS)/$(1).txt; echo "MISSED $(1): the check passed"; exit 1; fi; \
	  found=$$(grep -m1 -E '$(2)' $(TILES3_FAULTS)/$(1).txt) \
	    || { cat $(TILES3_FAULTS)/$(1).txt; echo "MISSED $(1): no line matches $(2)"; exit 1; }; \
	  echo "caught $(1): $$found"; \
	} | tee -a $(TILES3_FAULTS)/summary.txt
endef

check-faults-tiles3:
	@test -n "$(TILES3_BUILD)" || { echo "TILES3 FAULTS FAIL: TILES3_BUILD is empty"; exit 1; }
	@rm -rf $(TILES3_FAULTS)
	@mkdir -p $(TILES3_FAULTS)
	@set -o pipefail; { \
	  if $(call tiles3_run,good); then echo "good package passes: $$(tail -1 $(TILES3_FAULTS)/good.txt)"; \
	  else cat $(TILES3_FAULTS)/good.txt; echo "TILES3 FAULTS FAIL: the good package fails"; exit 1; fi; \
	} | tee -a $(TILES3_FAULTS)/summary.txt

	$(call tiles3_caught,four_tiles,$(TILES3_FOUR_TILES_LINE),--tiles 4)
	$(call tiles3_caught,latency_bound,$(TILES3_LATENCY_LINE),--latency 60)

	@sed 's/^\(  localparam int TILES_PER_ORIENTATION = 4;\)$$/\1\n\1/' rtl/mdet_pkg.sv > $(TILES3_FAULTS)/mdet_pkg_twice.sv
	@! cmp -s rtl/mdet_pkg.sv $(TILES3_FAULTS)/mdet_pkg_twice.sv || { echo "TILES3 FAULTS FAIL: package copy unchanged"; exit 1; }
	$(call tiles3_caught,package_twice,$(TILES3_TWICE_LINE),--package $(TILES3_FAULTS)/mdet_pkg_twice.sv)

	@sed 's|^\(  localparam int SLOT_CYCLES = .*\);$$|\1 - 1;|' rtl/mdet_pkg.sv > $(TILES3_FAULTS)/mdet_pkg_short_slot.sv
	@! cmp -s rtl/mdet_pkg.sv $(TILES3_FAULTS)/mdet_pkg_short_slot.sv || { echo "TILES3 FAULTS FAIL: package copy unchanged"; exit 1; }
	$(call tiles3_caught,short_slot,$(TILES3_SHORT_SLOT_LINE),--package $(TILES3_FAULTS)/mdet_pkg_short_slot.sv)
