#!/bin/bash
# Whole sign-off of both levels, with the parts that don't wait on each
# other side by side. Each part's log goes to
# build/signoff_run/.
set -u
cd "$(dirname "$0")/.."

own_checks=${SIGNOFF_OWN_CHECKS:?}
make_command="${MAKE:-make} --no-print-directory"
log=build/signoff_run
rm -rf "$log"
mkdir -p "$log"
begin=$SECONDS

# $1 name, then make's arguments
part() {
  local name=$1 start=$SECONDS status
  shift
  echo "$(date -u +%H:%M:%S) start $name: make $*"
  $make_command "$@" > "$log/$name.log" 2>&1
  status=$?
  printf '%s\t%s\t%d\t%d\n' "$name" "$*" "$status" $((SECONDS - start)) >> "$log/parts.tsv"
  echo "$(date -u +%H:%M:%S) $name $([ $status = 0 ] && echo passed || echo FAILED) after $(((SECONDS - start) / 60)) min"
  return $status
}

# Own checks one after another, each whatever the others give.
own() {
  local failed=0 check
  for check in $own_checks; do
    part "$check" "$check" || failed=1
  done
  return $failed
}

# Placement of the tile and the top's synthesis
part place-tile place-tile & tile=$!
part synth-top synth-top & top=$!
wait $tile; tile_placed=$?
wait $top; top_synthesized=$?

# The tile's back end beside the top's placement, which needs only the
# placed tile's views
tile_done=1
top_placed=1
if [ $tile_placed = 0 ]; then
  part backend-tile gds-tile views-tile & tile=$!
  if [ $top_synthesized = 0 ]; then
    part place-top place-top & top=$!
    wait $top; top_placed=$?
  fi
  wait $tile; tile_done=$?
fi

# The tile's sign-off beside the top's back end, which needs only the
# routed tile's views
signoff_tile=1
top_done=1
if [ $tile_done = 0 ]; then
  part signoff-tile signoff-tile & tile=$!
  if [ $top_placed = 0 ]; then
    part backend-top gds-top views-top
    top_done=$?
  fi
  wait $tile; signoff_tile=$?
fi

# The top's sign-off beside the own checks
signoff_top=1
own_done=1
if [ $top_done = 0 ]; then
  own & checks=$!
  part signoff-top signoff-top
  signoff_top=$?
  wait $checks; own_done=$?
fi

# verdicts and times
echo
for level in mdet_tile:signoff-tile mdet:signoff-top; do
  verdict=$(grep -h '^SIGNOFF ' "$log/${level#*:}.log" 2>/dev/null | tail -1)
  echo "${level%:*}: ${verdict:-no verdict}"
done
echo
awk -F'\t' '{ printf "%-16s %-7s %6.1f min  make %s\n", $1, ($3 == 0 ? "passed" : "FAILED"), $4 / 60, $2 }' "$log/parts.tsv"
echo "whole sign-off: $(((SECONDS - begin) / 60)) min"

failed=$(awk -F'\t' '$3 != 0 { printf " %s", $1 }' "$log/parts.tsv")
for stage in tile_placed top_synthesized tile_done top_placed signoff_tile top_done signoff_top own_done; do
  if [ "${!stage}" != 0 ] && [ -z "$failed" ]; then
    failed=" $stage"
  fi
done
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
echo "every part passed"
