#!/bin/bash
# The A1 spare check passes the A1 tile against its start, passes a copy of
# the start with 30 spare gates in one change, and fails on each broken copy.
# VDS_CHECK_A0, VDS_CHECK_A1 and VDS_CHECK_PATCH name the start, the A1 tile
# and its patch.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$VDS_ROOT/build/checks/tests/a1_spares
mkdir -p "$out"
failed=0

for file in "$VDS_CHECK_A0" "$VDS_CHECK_A1" "$VDS_CHECK_PATCH"; do
  if [ ! -f "$file" ]; then
    echo "FAIL no file $file"
    exit 1
  fi
done

check() {
  local name=$1
  VDS_CHECK_A0=$2 VDS_CHECK_A1=$3 VDS_CHECK_PATCH=$4 \
    openroad -no_init -threads 1 -exit "$VDS_ROOT/scripts/check_a1_spares.tcl" > "$out/$name.log" 2>&1 \
    && grep -q "^a1-spares PASS" "$out/$name.log"
}

if check revised "$VDS_CHECK_A0" "$VDS_CHECK_A1" "$VDS_CHECK_PATCH"; then
  echo "ok   A1 tile passes: $(grep '^a1-spares' "$out/revised.log")"
else
  echo "FAIL A1 tile does not pass, see $out/revised.log"
  failed=1
fi

while read -r mutation expected; do
  VDS_MUTATION=$mutation VDS_MUTATE_IN=$VDS_CHECK_A0 VDS_MUTATE_OUT=$out/$mutation.odb VDS_MUTATE_PATCH=$out/$mutation.tcl \
    openroad -no_init -threads 1 -exit "$here/mutate.tcl" > "$out/$mutation.mutate.log" 2>&1
  if [ ! -f "$out/$mutation.odb" ] || [ ! -f "$out/$mutation.tcl" ]; then
    echo "FAIL $mutation: no copy, see $out/$mutation.mutate.log"
    failed=1
  elif [ "$expected" = pass ]; then
    if check "$mutation" "$VDS_CHECK_A0" "$out/$mutation.odb" "$out/$mutation.tcl"; then
      echo "ok   $mutation passes: $(grep '^a1-spares' "$out/$mutation.log")"
    else
      echo "FAIL $mutation: the check failed, see $out/$mutation.log"
      failed=1
    fi
  elif check "$mutation" "$VDS_CHECK_A0" "$out/$mutation.odb" "$out/$mutation.tcl"; then
    echo "FAIL $mutation: the check passed"
    failed=1
  elif grep -q "^$expected .*FAIL" "$out/$mutation.log"; then
    echo "ok   $mutation fails: $(grep "^$expected " "$out/$mutation.log" | tr -s ' ')"
  else
    echo "FAIL $mutation: '$expected' did not fail, see $out/$mutation.log"
    failed=1
  fi
  rm -f "$out/$mutation.odb"
done <<'CASES'
at_limit pass
over_limit change wide
unlisted spares the patch names
moved cells moved
resized cells resized
added cells added
removed cells removed
CASES

exit $failed
