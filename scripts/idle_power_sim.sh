#!/bin/bash
set -u
fail() {
  echo "idle-power sim FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: idle_power_sim.sh OUT_DIR TILE_DB [TOP_DB]"
out=$1
tile_db=$2
top_db=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${VDS_POWER_THREADS:-3}
load_cycles=${VDS_POWER_LOAD_CYCLES:-4000}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.vcd "$out"/windows.txt

for tool in openroad verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$tile_db" ${top_db:+"$top_db"}; do
  [ -f "$file" ] || fail "missing $file"
done

# gate netlists
# The kit has Verilog for the RVT cells only. The LVT and SLVT cells have
# the same functions, so the netlist copies name the RVT ones.
netlists=()
for design in vds_tile ${top_db:+vds_top}; do
  database=$tile_db
  [ $design = vds_top ] && database=$top_db
  VDS_POWER_DB=$database VDS_POWER_NETLIST=$out/$design.raw.v \
    openroad -no_init -threads 1 -exit "$root/scripts/idle_power_netlist.tcl" > "$out/netlist_$design.log" 2>&1 \
    || fail "$design netlist, see $out/netlist_$design.log"
  grep -q "^netlist $design: " "$out/netlist_$design.log" || fail "no $design netlist, see $out/netlist_$design.log"
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$out/$design.raw.v" > "$out/$design.v"
  if grep -Eq '_ASAP7_75t_(L|SL)\b' "$out/$design.v"; then fail "cells left unrenamed in $out/$design.v"; fi
  netlists+=("$out/$design.v")
done

# The kit's memory models OR each write into the old word and carry a
# specify path. The run-time copies write plainly, as the macro behaves.
for size in 256x128 256x64; do
  model=$platform/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "missing $model"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$model" > "$out/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_$size.v" || fail "write of $model not recognized"
done

# Combinational cells come from the kit. Its sequential models are replaced,
# and the tables that its files define are skipped through their guards.
cells=()
for group in AO OA SIMPLE INVBUF; do
  file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$file" ] || fail "no $group cell models in $platform/verilog/stdcell"
  cells+=("$file")
done
guards=$(grep -ho '`ifdef _udp_def_[a-z0-9_]*' "${cells[@]}" | sort -u | sed 's/^`ifdef /+define+/')

# top RTL around the tile netlist: every source of the top but the tile's own
# A revision names its own lists (design_a1.json and designs/vds_tile_a1.json
# for A1), whose bench runs expect what the revised tile sends.
design_json=${VDS_POWER_DESIGN:-design.json}
tile_json=${VDS_POWER_TILE_DESIGN:-designs/vds_tile.json}
sources=$(cd "$root" && python3 - "$design_json" "$tile_json" <<'PY'
import json, re, sys
top = json.load(open(sys.argv[1]))
tile = json.load(open(sys.argv[2]))
outside = [name for name in top["files"] if name not in tile["files"]]
text = "".join(open(name).read() for name in outside)
shared = [name for name in tile["files"] if name.split("/")[-1] != "%s.v" % tile["top"]
          and re.search(r"^\s*%s\b" % re.escape(name.split("/")[-1][:-2]), text, re.M)]
print(" ".join(name for name in top["files"] if name in outside or name in shared))
print(" ".join(top["bench"]["files"]))
for plusargs in top["bench"]["plusargs"]:
    if re.search(r"\+test=(workload|idle)\b", plusargs):
        print(plusargs)
PY
) || fail "cannot read $design_json or $tile_json"
rtl=$(sed -n 1p <<< "$sources")
bench=$(sed -n 2p <<< "$sources")
load_args=$(grep -E '\+test=workload( |$)' <<< "$sources" | head -1)
idle_args=${VDS_POWER_IDLE_ARGS:-$(grep -E '\+test=idle([ ,]|$)' <<< "$sources" | head -1)}
[ -n "$load_args" ] || fail "$design_json names no workload run"
[ -n "$idle_args" ] || fail "$design_json names no idle run"

# Only the gate netlists are traced. Their cells stand in scopes below them,
# and the synthesized ones have names that begin with an underscore.
traced=vds_power_top.vds_tb.dut.u_tile*
[ -n "$top_db" ] && traced=vds_power_top.vds_tb.dut*
cat > "$out/trace.vlt" <<VLT
\`verilator_config
tracing_off -scope "vds_power_top"
tracing_on -scope "$traced"
VLT

files=()
[ -n "$top_db" ] && rtl=""
for file in $rtl $bench; do files+=("$root/$file"); done
files+=("$root/tb/vds_power_top.sv" "${netlists[@]}" "$root/tb/vds_power_cells.v" "${cells[@]}" "$out"/fakeram_*.v)
# The C++ is built without optimization. It takes a quarter of the time and
# the runs last seconds either way.
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing --trace-vcd --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o vds_power --top-module vds_power_top \
  $guards ${VDS_POWER_DEFINES:-} "$out/trace.vlt" "${files[@]}" > "$out/build.log" 2>&1 || fail "build, see $out/build.log"

# activity runs, cut at the end of their window, and whole runs for the verdict
period=$(cd "$root" && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
timeout 1800 "$out/obj/vds_power" $load_args +activity=$out/load.vcd +window=load +window_cycles=$load_cycles \
  +period_ns=$period > "$out/load.log" 2>&1 &
load_pid=$!
timeout 1800 "$out/obj/vds_power" $idle_args +activity=$out/idle.vcd +window=idle +period_ns=$period \
  > "$out/idle.log" 2>&1 &
idle_pid=$!
timeout 1800 "$out/obj/vds_power" $load_args +period_ns=$period > "$out/load_bench.log" 2>&1 &
load_bench_pid=$!
wait $load_pid || fail "load run exit $?, see $out/load.log"
wait $idle_pid || fail "idle run exit $?, see $out/idle.log"
wait $load_bench_pid || fail "whole load run exit $?, see $out/load_bench.log"
timeout 1800 "$out/obj/vds_power" $idle_args +period_ns=$period > "$out/idle_bench.log" 2>&1 \
  || fail "whole idle run exit $?, see $out/idle_bench.log"

for run in load idle; do
  log=$out/$run.log
  if grep -q "BENCH FAIL" "$log"; then fail "$(grep -m1 'BENCH FAIL' "$log")"; fi
  pattern="^POWER window $run to ([0-9]+) ps, ([0-9]+) cycles"
  [[ $(grep "^POWER window $run to " "$log") =~ $pattern ]] || fail "no end of the $run window in $log"
  start=$(sed -n "s/^POWER window $run from \([0-9]*\) ps.*/\1/p" "$log")
  [ -n "$start" ] || fail "no start of the $run window in $log"
  [ -s "$out/$run.vcd" ] || fail "no $out/$run.vcd"
  echo "$run from $start ps to ${BASH_REMATCH[1]} ps, ${BASH_REMATCH[2]} cycles" >> "$out/windows.txt"
  bench_log=$out/${run}_bench.log
  if grep -q "BENCH FAIL" "$bench_log" || ! grep -q "^BENCH PASS" "$bench_log"; then
    fail "whole $run run did not pass, see $bench_log"
  fi
done
echo "idle-power sim PASS: $(paste -sd ';' "$out/windows.txt" | sed 's/;/; /')"
