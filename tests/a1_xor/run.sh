#!/bin/bash
# The A1 layer XOR passes the A1 tile against its start and a copy of the
# start with one more metal shape, and fails copies whose change reaches a
# base layer. VDS_CHECK_A0 and VDS_CHECK_A1 name the two GDS files,
# VDS_A1_LAYER_MAP the platform's KLayout technology.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$VDS_ROOT/build/checks/tests/a1_xor
mkdir -p "$out"
failed=0

for file in "$VDS_CHECK_A0" "$VDS_CHECK_A1" "$VDS_A1_LAYER_MAP"; do
  if [ ! -f "$file" ]; then
    echo "FAIL no file $file"
    exit 1
  fi
done

check() {
  local name=$1
  "$PYTHON_EXE" "$VDS_ROOT/scripts/xor_a1.py" --layer-map "$VDS_A1_LAYER_MAP" --a0 "$VDS_CHECK_A0" --a1 "$2" \
    --report "$out/$name.txt" > "$out/$name.log" 2>&1 && grep -q "^a1-xor PASS" "$out/$name.log"
}

if check revised "$VDS_CHECK_A1"; then
  echo "ok   A1 tile passes: $(grep '^a1-xor' "$out/revised.log")"
else
  echo "FAIL A1 tile does not pass, see $out/revised.log"
  failed=1
fi

while read -r mutation expected; do
  "$PYTHON_EXE" "$here/mutate.py" "$mutation" "$VDS_CHECK_A0" "$out/$mutation.gds" > "$out/$mutation.mutate.log" 2>&1
  if [ ! -f "$out/$mutation.gds" ]; then
    echo "FAIL $mutation: no copy, see $out/$mutation.mutate.log"
    failed=1
  elif [ "$expected" = pass ]; then
    if check "$mutation" "$out/$mutation.gds"; then
      echo "ok   $mutation passes: $(grep '^a1-xor' "$out/$mutation.log")"
    else
      echo "FAIL $mutation: the check failed, see $out/$mutation.log"
      failed=1
    fi
  elif check "$mutation" "$out/$mutation.gds"; then
    echo "FAIL $mutation: the check passed"
    failed=1
  elif grep -q "^a1-xor FAIL .*$expected" "$out/$mutation.log"; then
    echo "ok   $mutation fails: $(grep '^a1-xor' "$out/$mutation.log")"
  else
    echo "FAIL $mutation: no failure on $expected, see $out/$mutation.log"
    failed=1
  fi
  rm -f "$out/$mutation.gds"
done <<'CASES'
metal_shape pass
active_shape 11/0
cell_shape 17/0
moved_cell base layers
CASES

exit $failed
