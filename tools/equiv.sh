#!/bin/sh
# eqcheck of a layout netlist against the RTL: TOP NETLIST WORK_DIR HINTS_DIR THREADS CLOCKS RTL_FILES...
# CLOCKS is a comma-separated list; EQUIV_MACRO_LIBS may name macros' Liberty files,
# and EQUIV_BLACKBOXES modules that both designs hold as boxes (hardened blocks).
# Scan is held off and the scan outputs are taken off both designs, since the
# RTL ties them low and the layout drives them from the chains.
set -e
top=$1
netlist=$2
work=$3
hints=$4
threads=$5
clocks=$6
shift 6

# eqcheck refuses paths through a link and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=$(tclsh <<'TCL'
source flow/common/platform.tcl
puts [join [liberty_files ss] " "]
TCL
)
lib_args=""
lib_list=""
for lib in $libs $EQUIV_MACRO_LIBS; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

box_args=""
for box in $EQUIV_BLACKBOXES; do
  box_args="$box_args --blackbox $box"
done

gatesyn ref --top "$top" $lib_args $box_args --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

perl -0pe 's/^(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$1/ms;
           s/,\s*scan_out\s*\)/)/ms;
           s/^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)/$1wire$2/m' "$netlist" > "$work/in/net.v"
cp -r "$hints" "$work/in/stages"

# An x that the RTL leaves open (a read past an end, an undriven net,
# full_case and the like) may take any value in the netlist. The findings
# list each one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/equiv: RTL leaves open: /'
fi

# With several clocks the guard against pulses is off, and crossings are
# left to sign-off.
clock_list=$(echo "$clocks" | sed "s/[^,][^,]*/'&'/g; s/,/, /g")
control_rule=on
case "$clocks" in
  *,*) control_rule=off ;;
esac

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
control_rule: $control_rule
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
