#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_sim
out=$root/build/tests/scan_sim
rm -rf "$out"
mkdir -p "$out"
failed=0

if [ ! -f "${VDS_CHECK_ODB:-}" ]; then
  echo "FAIL no placed database at '${VDS_CHECK_ODB:-}'"
  exit 1
fi

if "$root/scripts/scan_sim.sh" "$out/placed" "$VDS_CHECK_ODB" > "$out/placed.log" 2>&1 \
  && grep -q "^scan-sim vds_tile PASS" "$out/placed.log"; then
  echo "ok   placed tile passes"
else
  echo "FAIL placed tile does not pass, see $out/placed.log"
  failed=1
fi

while read -r mutation expected; do
  VDS_MUTATION=$mutation VDS_MUTATE_IN=$VDS_CHECK_ODB VDS_MUTATE_OUT=$out/$mutation.odb \
    openroad -no_init -threads 1 -exit "$here/mutate.tcl" > "$out/$mutation.mutate.log" 2>&1
  if [ ! -f "$out/$mutation.odb" ]; then
    echo "FAIL $mutation: no changed copy, see $out/$mutation.mutate.log"
    failed=1
  elif "$root/scripts/scan_sim.sh" "$out/$mutation" "$out/$mutation.odb" > "$out/$mutation.log" 2>&1; then
    echo "FAIL $mutation: the simulation passed"
    failed=1
  elif grep -Eq "$expected" "$out/$mutation.log"; then
    echo "ok   $mutation fails: $(grep -E "$expected" "$out/$mutation.log" | head -1 | sed -E 's/^ *(scan-sim vds_tile FAIL: )?//')"
  else
    echo "FAIL $mutation: no '$expected', see $out/$mutation.log"
    failed=1
  fi
  rm -f "$out/$mutation.odb"
done <<'CASES'
flop_enable_open ^  chain [0-3]: [0-9]+ of 80 bits wrong, [1-9][0-9]* unknown
gate_test_low ^scan-sim vds_tile FAIL: .*; chains [0-3 ]+ wrong
net_named_as_port ^scan-sim vds_tile FAIL: .*1 nets of vds_tile named as ports they do not drive \(scan_out\[1\]\)
flop_bypassed ^scan-sim vds_tile FAIL: .*; 1 scan-capable flops of vds_tile off the chains \([^)]+\)
CASES

# one flop more than the netlist holds, on the simulation just built
if [ -f "$out/placed/scan.vvp" ]; then
  arguments=$(sed -nE 's/^vds_tile chain ([0-9]+) length ([0-9]+) invert ([01]) .*/+length\1=\2 +invert\1=\3/p' \
    "$out/placed/vds_tile.chains" | tr '\n' ' ')
  length=$(sed -nE 's/^vds_tile chain 0 length ([0-9]+) .*/\1/p' "$out/placed/vds_tile.chains")
  vvp -n "$out/placed/scan.vvp" +chains=4 +length0=$((length + 1)) $arguments > "$out/length.log" 2>&1
  if grep -Eq "^SCAN result chain 0 .* mismatches [1-9]" "$out/length.log"; then
    echo "ok   length fails: $(grep '^SCAN result chain 0' "$out/length.log")"
  else
    echo "FAIL length: chain 0 at $((length + 1)) flops was not judged wrong, see $out/length.log"
    failed=1
  fi
else
  echo "FAIL length: no simulation of the placed tile"
  failed=1
fi

if "$root/scripts/scan_sim.sh" "$out/missing" "$out/absent.odb" > "$out/missing.log" 2>&1; then
  echo "FAIL missing: the simulation passed without a database"
  failed=1
elif grep -q "FAIL: missing .*absent.odb" "$out/missing.log"; then
  echo "ok   missing fails without a database"
else
  echo "FAIL missing: no message, see $out/missing.log"
  failed=1
fi

exit $failed
