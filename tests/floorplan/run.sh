#!/bin/bash
# The floorplan check passes the placed tile and fails on each broken copy.
# VDS_CHECK_ODB names the placed database, VDS_CHECK_RUN the command that runs
# the check in the tile's flow settings.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$VDS_ROOT/build/flow/tests/floorplan
mkdir -p "$out"
failed=0

if [ ! -f "$VDS_CHECK_ODB" ]; then
  echo "FAIL no placed database at $VDS_CHECK_ODB"
  exit 1
fi

check() {
  local name=$1 database=$2
  shift 2
  eval "$VDS_CHECK_RUN VDS_CHECK_DB=$database $*" > "$out/$name.log" 2>&1
}

if check placed "$VDS_CHECK_ODB" && grep -q "floorplan check: passed" "$out/placed.log"; then
  echo "ok   placed tile passes"
else
  echo "FAIL placed tile does not pass, see $out/placed.log"
  failed=1
fi

while read -r mutation expected; do
  VDS_MUTATION=$mutation VDS_MUTATE_IN=$VDS_CHECK_ODB VDS_MUTATE_OUT=$out/$mutation.odb \
    openroad -no_init -threads 4 -exit "$here/mutate.tcl" > "$out/$mutation.mutate.log" 2>&1
  if [ ! -f "$out/$mutation.odb" ]; then
    echo "FAIL $mutation: no broken copy, see $out/$mutation.mutate.log"
    failed=1
  elif check "$mutation" "$out/$mutation.odb"; then
    echo "FAIL $mutation: the check passed"
    failed=1
  elif grep -q "^$expected .*FAIL" "$out/$mutation.log"; then
    echo "ok   $mutation fails '$expected'"
  else
    echo "FAIL $mutation: '$expected' did not fail, see $out/$mutation.log"
    failed=1
  fi
  rm -f "$out/$mutation.odb"
done <<'CASES'
macro_rotated column 0 orientation
leaf_abutting column 0 stacking
pin_moved pin sides
chain_broken scan chains
keepout_removed macro blockages
outline_square outline ratio
CASES

if check layers "$VDS_CHECK_ODB" MAX_ROUTING_LAYER=M7; then
  echo "FAIL layers: the check passed with MAX_ROUTING_LAYER M7"
  failed=1
elif grep -q "^top routing layer .*FAIL" "$out/layers.log"; then
  echo "ok   layers fails 'top routing layer'"
else
  echo "FAIL layers: 'top routing layer' did not fail, see $out/layers.log"
  failed=1
fi

exit $failed
