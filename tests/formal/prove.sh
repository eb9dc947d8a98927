#!/bin/bash
# prove.sh NAME TOP TASK EXPECT FILES... : one property-checker run in build/formal/NAME
# EXPECT is pass (a finished proof) or fail (a counterexample). An undecided
# run, an error or a time-out fails either way.
set -e
name=$1; top=$2; task=$3; expect=$4; shift 4
here=$(dirname "$0")
dir=build/formal/$name
rm -rf "$dir"
mkdir -p "$dir"
"$here/model.sh" "$top" "$dir/model.json" "$@" > "$dir/model.log"
cp "$here/$top.sby" "$dir/"
status=0
(cd "$dir" && timeout "${FORMAL_SECONDS:-1200}" sby -f "$top.sby" "$task" > sby.log 2>&1) || status=$?
seconds=$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' "$dir/sby.log" | tail -1 | grep -o '([0-9]*)' | tr -d '()')
case "$expect:$status" in
  pass:0) echo "PASS $name: proved in ${seconds} s" ;;
  fail:2) echo "PASS $name: counterexample found in ${seconds} s, as expected"
          grep -m1 'failed assertion' "$dir/sby.log" ;;
  *)      echo "FAIL $name: expected $expect, the property checker exited with $status"
          tail -5 "$dir/sby.log"
          exit 1 ;;
esac
