#!/bin/bash
# usage: bench_probe.sh OUT_DIR [RTL_DIR [DESIGN_JSON]]
set -u
fail() {
  echo "bench-probe FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: bench_probe.sh OUT_DIR [RTL_DIR]"
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
design_json=${3:-design.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${VDS_PROBE_THREADS:-4}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/fakeram_*.v "$out"/closed_markers.txt

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done

# sources and runs as design.json names them, the RTL taken from RTL_DIR
lists=$(cd "$root" && python3 - "$rtl" "$design_json" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[2]))
print(" ".join(os.path.join(sys.argv[1], os.path.basename(name)) for name in design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
PY
) || fail "cannot read $design_json"
sources=$(sed -n 1p <<< "$lists")
bench=$(sed -n 2p <<< "$lists")
period=$(sed -n 3p <<< "$lists")
mapfile -t runs < <(sed -n '4,$p' <<< "$lists")
[ ${#runs[@]} -gt 0 ] || fail "design.json names no run"

files=()
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
  files+=("$file")
done
for file in $bench tb/vds_probe_top.sv tb/vds_power_cells.v; do
  [ -f "$root/$file" ] || fail "missing $root/$file"
  files+=("$root/$file")
done

# The kit's memory models OR each write into the old word and carry a
# specify path. The run-time copies write plainly, as the macro behaves.
for size in 256x128 256x64; do
  model=$platform/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "missing $model"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$model" > "$out/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_$size.v" || fail "write of $model not recognized"
  files+=("$out/fakeram_$size.v")
done

rm -rf "$out/obj"
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o vds_probe \
  --top-module vds_probe_top "${files[@]}" > "$out/build.log" 2>&1 || fail "build, see $out/build.log"

# runs, at most THREADS at a time
names=()
pids=()
for plusargs in "${runs[@]}"; do
  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<< "$plusargs")
  names+=("$name")
  (cd "$root" && timeout 600 "$out/obj/vds_probe" $plusargs +period_ns=$period > "$out/run.$name.log" 2>&1) &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do sleep 1; done
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

# verdict and figures of each run
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  log=$out/run.$name.log
  wake=$(grep -Ec "^PROBE wake tile [0-7] beats [0-9]+ closed [0-9]+ markers [0-9]+ closed [0-9]+$" "$log")
  banks=$(grep -Ec "^PROBE bank tile [0-7] bank [0-3] open [0-9]+ busy [0-9]+ held [0-9]+ walk [0-9]+ waits [0-9]+$" "$log")
  if [ "${statuses[$index]}" != 0 ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict="FAIL $(grep -m1 "BENCH FAIL\|%Error" "$log" || echo "exit ${statuses[$index]}")"
  elif ! grep -q "^BENCH PASS" "$log"; then
    verdict="FAIL no BENCH PASS"
  elif [ "$wake" != 8 ] || [ "$banks" != 32 ]; then
    verdict="FAIL $wake of 8 wake and $banks of 32 bank summaries"
  else
    verdict=PASS
  fi
  [ "${verdict%% *}" = PASS ] || failed=1
  summary=$(awk '
    /^PROBE wake tile / { beats += $6; closed += $8; markers += $10; closed_markers += $12 }
    /^PROBE bank tile / { open[$6] += $8; busy[$6] += $10; held[$6] += $12; walk[$6] += $14; waits[$6] += $16 }
    END {
      printf "wake: %d beats (%d on a closed gate), %d marker-only (%d on a closed gate)", beats, closed, markers, closed_markers
      for (bank = 0; bank < 4; bank++)
        printf "; node bank %d: busy %d, held %d (walk %d) of %d open tile cycles, %d context waits", bank, busy[bank], held[bank], walk[bank], open[bank], waits[bank]
    }' "$log")
  echo "$name: $verdict"
  echo "  $summary"
  echo "$name $(grep -h "^PROBE wake tile " "$log" | awk '{ markers += $12 } END { print markers + 0 }')" >> "$out/closed_markers.txt"
done

# a check that never met a closed gate at a marker-only beat proves nothing
closed=$(awk '{ total += $2 } END { print total + 0 }' "$out/closed_markers.txt")
if [ "$closed" = 0 ]; then
  echo "bench-probe FAIL: no run gave a marker-only beat to a tile with its root gate closed"
  exit 1
fi
if [ $failed = 0 ]; then
  echo "bench-probe PASS: ${#names[@]} runs, $closed marker-only beats met a closed root gate"
  exit 0
fi
echo "bench-probe FAIL: see the runs above"
exit 1
