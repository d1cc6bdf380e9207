#!/bin/bash
set -u
fail() {
  echo "idle-power FAIL: $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: idle_power.sh OUT_DIR LOAD_VCD IDLE_VCD TILE_DB [TOP_DB TOP_SPEF]"
out=$1
load=$2
idle=$3
tile_db=$4
top_db=${5:-}
top_spef=${6:-}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
limit=${VDS_POWER_LIMIT:-0.15}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/power_*.log

command -v openroad > /dev/null || fail "no openroad"
for file in "$load" "$idle" "$tile_db" ${top_db:+"$top_db"} ${top_spef:+"$top_spef"}; do
  [ -s "$file" ] || fail "missing $file"
done

# The sign-off power check reads the typical corner, and so does this one.
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_2*.lib* 2> /dev/null)
[ $(wc -w <<< "$libs") = 15 ] || fail "expected 15 typical Liberty files in $platform/lib/NLDM"
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
corner="TT (0.70 V, 25 C)"

# Each file must annotate 99% of the pins and of the register outputs. The
# gate-level runs trace every pin, so a shortfall means a naming fault.
annotated_min=0.99
scope=vds_power_top/vds_tb/dut
tiles=${VDS_POWER_TILES:-0 1 2 3 4 5 6 7}
tile_scopes=$(for tile in $tiles; do echo -n "$scope/u_tile$tile "; done)

# Tile parasitics are estimated from placement unless a SPEF is named.
run_level() {
  local name=$1 database=$2 spef=$3 estimate=$4 scopes=$5
  local sdc=${database%.odb}.sdc
  [ -f "$sdc" ] || fail "no SDC beside $database"
  VDS_POWER_DB=$database VDS_POWER_SDC=$sdc VDS_POWER_SPEF=$spef VDS_POWER_ESTIMATE=$estimate VDS_POWER_LIBS="$libs" \
    VDS_POWER_CORNER="$corner" VDS_POWER_LOAD=$load VDS_POWER_IDLE=$idle VDS_POWER_SCOPES="$scopes" \
    VDS_POWER_LIMIT=$limit VDS_POWER_ANNOTATED_MIN=$annotated_min PLATFORM_DIR=$platform \
    timeout 3600 openroad -no_init -threads 1 -exit "$root/scripts/idle_power.tcl" > "$out/power_$name.log" 2>&1
  local status=$?
  grep "^idle-power " "$out/power_$name.log" | grep -v "^idle-power \(PASS\|FAIL\)"
  local verdict=$(grep "^idle-power \(PASS\|FAIL\)" "$out/power_$name.log")
  [ -n "$verdict" ] || fail "no verdict from the $name level (exit $status), see $out/power_$name.log"
  echo "idle-power $name level ${verdict#idle-power }"
  grep -q "^idle-power FAIL" <<< "$verdict" && failed_levels="$failed_levels $name"
  if [ $status != 0 ] && ! grep -q "^idle-power FAIL: .* ratio " <<< "$verdict"; then
    fail "$name level: ${verdict#idle-power FAIL: }"
  fi
  local pattern='idle ([0-9.]+) mW, full load ([0-9.]+) mW, ratio'
  [[ $verdict =~ $pattern ]] || fail "unparsed verdict '$verdict'"
  eval "${name}_idle=${BASH_REMATCH[1]} ${name}_load=${BASH_REMATCH[2]}"
}

failed_levels=
tile_spef=${VDS_POWER_TILE_SPEF:-}
run_level tile "$tile_db" "$tile_spef" "$([ -n "$tile_spef" ] || echo placement)" "$tile_scopes"
level=vds_tile
total_idle=$tile_idle
total_load=$tile_load
if [ -n "$top_db" ]; then
  [ -n "$top_spef" ] || fail "no SPEF for $top_db"
  run_level top "$top_db" "$top_spef" "" "$scope"
  level="vds_top (top cells and eight tiles)"
  total_idle=$(python3 -c "print($tile_idle + $top_idle)")
  total_load=$(python3 -c "print($tile_load + $top_load)")
fi

verdict=$(python3 - "$total_idle" "$total_load" "$limit" <<'PY'
import sys
idle, load, limit = map(float, sys.argv[1:])
print("%s idle %.4f mW, full load %.4f mW, ratio %.2f%%, limit %.0f%%" % (
    "PASS" if load > 0 and idle / load <= limit else "FAIL", idle, load, 100 * idle / load, 100 * limit))
PY
) || fail "cannot combine the levels"
echo "idle-power ${verdict%% *}: $level standard cells, corner $corner: ${verdict#* }"
# Each level is held to the limit too, not only the block.
[ -z "$failed_levels" ] || fail "level over the limit:$failed_levels"
[ "${verdict%% *}" = PASS ]
