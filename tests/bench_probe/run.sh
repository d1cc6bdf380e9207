#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/bench_probe
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.v "$out/rtl/" || exit 1

# wake flop set by pt_valid alone, as in the design-review case of a wake without pt_last
sed -i 's/^\( *\.pt_valid *\)(pt_valid || pt_last),$/\1(pt_valid),/' "$out/rtl/vds_tile.v"
if cmp -s "$root/rtl/vds_tile.v" "$out/rtl/vds_tile.v"; then
  echo "FAIL wake_without_last: the pt_last term of the wake flop was not found"
  exit 1
fi

bash "$root/scripts/bench_probe.sh" "$out/probe" "$out/rtl" > "$out/probe.log" 2>&1
status=$?
cat "$out/probe.log"
caught=$(grep -c "^[^ ].*: FAIL BENCH FAIL wake: tile [0-7] root gate enable low two cycles after a marker-only beat" "$out/probe.log")
other=$(grep "^[^ ].*: FAIL" "$out/probe.log" | grep -vc "FAIL BENCH FAIL wake: .* marker-only beat")
if [ $status = 0 ]; then
  echo "FAIL wake_without_last: the probe passed"
  exit 1
elif [ "$caught" -gt 0 ] && [ "$other" = 0 ]; then
  echo "ok   wake_without_last fails the wake check in $caught runs, and no run fails otherwise"
  exit 0
fi
echo "FAIL wake_without_last: $caught runs failed the wake check at a marker-only beat and $other failed otherwise, see $out/probe.log"
exit 1
