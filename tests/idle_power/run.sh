#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/idle_power
out=$root/build/tests/idle_power
rm -rf "$out"
mkdir -p "$out"
failed=0

if [ ! -f "${VDS_CHECK_ODB:-}" ]; then
  echo "FAIL no tile database at '${VDS_CHECK_ODB:-}'"
  exit 1
fi

# One tile keeps the power runs short. The simulation of a check run is
# reused when one is named.
export VDS_POWER_TILES=0
run=${VDS_POWER_RUN:-}
if [ -z "$run" ] || [ ! -s "$run/load.vcd" ] || [ ! -s "$run/idle.vcd" ]; then
  run=$out/sim
  if ! bash "$root/scripts/idle_power_sim.sh" "$run" "$VDS_CHECK_ODB" > "$out/sim.log" 2>&1; then
    echo "FAIL simulation of the tile, see $out/sim.log"
    exit 1
  fi
fi

check() {
  local name=$1 load=$2 idle=$3 database=$4
  bash "$root/scripts/idle_power.sh" "$out/$name" "$load" "$idle" "$database" > "$out/$name.log" 2>&1
}
expect() {
  local name=$1 verdict=$2 pattern=$3 status=$4
  if [ $verdict = PASS ] && [ $status = 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "ok   $name passes: $(grep -o 'ratio [0-9.]*%' "$out/$name.log" | tail -1)"
  elif [ $verdict = FAIL ] && [ $status != 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "ok   $name fails: $(grep -Eo "$pattern" "$out/$name.log" | tail -1)"
  else
    echo "FAIL $name: expected $verdict, see $out/$name.log"
    failed=1
  fi
}

check measured "$run/load.vcd" "$run/idle.vcd" "$VDS_CHECK_ODB"
expect measured PASS "^idle-power PASS: .* ratio [0-9.]+%" $?

# the load run given as the idle one
check load_as_idle "$run/load.vcd" "$run/load.vcd" "$VDS_CHECK_ODB"
expect load_as_idle FAIL "^idle-power FAIL: .* ratio 100.00%" $?

check missing "$run/load.vcd" "$out/absent.vcd" "$VDS_CHECK_ODB"
expect missing FAIL "^idle-power FAIL: missing .*absent.vcd" $?

# an idle run whose tile scopes match nothing
sed -E 's/^( *\$scope module )u_tile([0-7]) /\1v_tile\2 /' "$run/idle.vcd" > "$out/renamed.vcd"
check renamed_scope "$run/load.vcd" "$out/renamed.vcd" "$VDS_CHECK_ODB"
expect renamed_scope FAIL "no pin of vds_tile annotated from .*renamed.vcd" $?
rm -f "$out/renamed.vcd"

# an idle run without the cells of the contexts
sed -E 's/^( *\$scope module )u_ctx\//\1x_ctx\//' "$run/idle.vcd" > "$out/partial.vcd"
check partial "$run/load.vcd" "$out/partial.vcd" "$VDS_CHECK_ODB"
expect partial FAIL "[0-9]+ of [0-9]+ pins annotated from .*partial.vcd in scope .*, below 99%" $?
rm -f "$out/partial.vcd"

# a load run whose clock never toggles
clock_id=$(awk '/^ *\$enddefinitions/ { exit } $1 == "$var" && $5 == "clk" { print $4; exit }' "$run/load.vcd")
if [ -z "$clock_id" ]; then
  echo "FAIL stopped_clock: no clk in $run/load.vcd"
  failed=1
else
  awk -v id="$clock_id" '$0 != "0" id && $0 != "1" id' "$run/load.vcd" > "$out/stopped.vcd"
  check stopped_clock "$out/stopped.vcd" "$run/idle.vcd" "$VDS_CHECK_ODB"
  expect stopped_clock FAIL "^idle-power FAIL: .*stopped.vcd: .*has no vcd transitions" $?
  rm -f "$out/stopped.vcd"
fi

# the tile's root gate held open, simulated afresh with the core gate held
# open too, since the core gate stops the tile's clock upstream. The idle run
# goes without its sleep test, which fails by design with the core gate open.
VDS_MUTATE_IN=$VDS_CHECK_ODB VDS_MUTATE_OUT=$out/open_gate.odb \
  openroad -no_init -threads 1 -exit "$here/mutate.tcl" > "$out/open_gate.mutate.log" 2>&1
cp "${VDS_CHECK_ODB%.odb}.sdc" "$out/open_gate.sdc"
if [ ! -f "$out/open_gate.odb" ] || ! grep -q "root gate enable tied high" "$out/open_gate.mutate.log"; then
  echo "FAIL open_gate: no changed copy, see $out/open_gate.mutate.log"
  failed=1
elif ! VDS_POWER_DEFINES=+define+VDS_CORE_GATE_OPEN VDS_POWER_IDLE_ARGS="+test=idle +seed=2" bash "$root/scripts/idle_power_sim.sh" "$out/open_gate_sim" "$out/open_gate.odb" > "$out/open_gate_sim.log" 2>&1; then
  echo "FAIL open_gate: simulation, see $out/open_gate_sim.log"
  failed=1
else
  check open_gate "$out/open_gate_sim/load.vcd" "$out/open_gate_sim/idle.vcd" "$out/open_gate.odb"
  expect open_gate FAIL "^idle-power FAIL: .* ratio [0-9.]+%, limit 15%" $?
fi

exit $failed
