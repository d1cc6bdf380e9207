#!/bin/bash
# usage: wake.sh OUT_DIR RTL_DIR LIMIT_CYCLES
set -u
fail() {
  echo "a1-wake FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: wake.sh OUT_DIR RTL_DIR LIMIT_CYCLES"
out=$1
rtl=$2
limit=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
bench=$root/eco/a1/wake_tb.sv
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/fakeram_*.v

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
cells=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -1)
[ -n "$cells" ] || fail "no sequential cell models in $platform/verilog/stdcell"

# the tile's sources in the order of its source list, taken from RTL_DIR
sources=$(cd "$root" && python3 -c '
import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open("designs/vds_tile.json"))["files"]))' "$rtl") \
  || fail "cannot read designs/vds_tile.json"
for file in $sources "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

# The kit's memory models OR each write into the old word and carry a
# specify path that Icarus rejects. The run-time copies write plainly.
for size in 256x128 256x64; do
  model=$platform/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "missing $model"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$model" > "$out/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_$size.v" || fail "write of $model not recognized"
done

iverilog -g2012 -o "$out/wake.vvp" -s vds_a1_wake_tb $sources "$bench" "$out"/fakeram_*.v "$cells" \
  > "$out/build.log" 2>&1 || fail "build, see $out/build.log"
timeout 300 vvp -n "$out/wake.vvp" > "$out/run.log" 2>&1 || fail "simulation exit $?, see $out/run.log"

wakes=()
records=""
while IFS= read -r line; do
  case "$line" in
    "A1WAKE FAIL "*) fail "${line#A1WAKE FAIL }" ;;
    "A1WAKE wake "*)
      [[ $line =~ ^A1WAKE\ wake\ (idle|batch|marker)\ ([0-9]+)$ ]] || fail "unparsed line '$line'"
      wakes+=("${BASH_REMATCH[1]} ${BASH_REMATCH[2]}") ;;
    "A1WAKE batch "*)
      [[ $line =~ ^A1WAKE\ batch\ records\ ([0-9]+)\ drops\ ([0-9]+)$ ]] || fail "unparsed line '$line'"
      records="${BASH_REMATCH[1]} ${BASH_REMATCH[2]}" ;;
    A1WAKE*) fail "unparsed line '$line'" ;;
  esac
done < "$out/run.log"

[ ${#wakes[@]} = 4 ] || fail "${#wakes[@]} of 4 wake figures in $out/run.log"
[ -n "$records" ] || fail "no batch-end figures in $out/run.log"
worst=0
for wake in "${wakes[@]}"; do
  cycles=${wake#* }
  [ "$cycles" -gt "$worst" ] && worst=$cycles
done
summary="wake $(printf '%s, ' "${wakes[@]}")worst $worst of at most $limit cycles"

# one voxel of two points and one singleton give one record and no drop
read -r emitted dropped <<< "$records"
[ "$emitted" = 1 ] && [ "$dropped" = 0 ] || fail "$summary; $emitted records and $dropped drops in the end beat, not 1 and 0"
[ "$worst" -le "$limit" ] || fail "$summary"
echo "a1-wake PASS: $summary; one record and no drop in the end beat"
