#!/bin/bash
set -u
level=vds_tile
[ $# -ge 3 ] && level=vds_top
fail() {
  echo "scan-sim $level FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scan_sim.sh OUT_DIR TILE_DB [TOP_DB]"
out=$1
tile_db=$2
top_db=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
bench=$root/tb/vds_scan_tb.v
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.v "$out"/*.chains

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$tile_db" ${top_db:+"$top_db"} "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
cells=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*.v 2> /dev/null)
[ -n "$cells" ] || fail "no cell models in $platform/verilog/stdcell"

# netlists and chain tables
VDS_SCAN_DB=$tile_db VDS_SCAN_NETLIST=$out/vds_tile.v VDS_SCAN_CHAINS=$out/vds_tile.chains \
  openroad -no_init -threads 1 -exit "$root/scripts/scan_netlist.tcl" > "$out/netlist_vds_tile.log" 2>&1 \
  || fail "tile netlist, see $out/netlist_vds_tile.log"
netlists=("$out/vds_tile.v")
chains=$out/vds_tile.chains
defines=()
if [ -n "$top_db" ]; then
  VDS_SCAN_DB=$top_db VDS_SCAN_NETLIST=$out/vds_top.v VDS_SCAN_CHAINS=$out/vds_top.chains \
    VDS_SCAN_BLOCK_CHAINS=$out/vds_tile.chains \
    openroad -no_init -threads 1 -exit "$root/scripts/scan_netlist.tcl" > "$out/netlist_vds_top.log" 2>&1 \
    || fail "top netlist, see $out/netlist_vds_top.log"
  netlists+=("$out/vds_top.v")
  chains=$out/vds_top.chains
  defines=(-DVDS_SCAN_TOP)
fi

# The kit has Verilog for the RVT cells only. The LVT and SLVT cells have
# the same functions, so the netlist copies name the RVT ones. Scan flops
# of every drive become the bench's delayed flop.
sed -i -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' -e 's/^ SDFHx[0-9]+_ASAP7_75t_R / vds_scan_flop /' "${netlists[@]}"
grep -q "^ vds_scan_flop " "${netlists[0]}" || fail "no scan flops in ${netlists[0]}"

plusargs=()
count=0
while IFS= read -r line; do
  pattern="^$level chain ([0-9]+) length ([0-9]+) invert ([01]) "
  [[ $line =~ $pattern ]] || fail "unparsed line in $chains: $line"
  [ "${BASH_REMATCH[1]}" = $count ] || fail "chain ${BASH_REMATCH[1]} out of order in $chains"
  plusargs+=("+length$count=${BASH_REMATCH[2]}" "+invert$count=${BASH_REMATCH[3]}")
  count=$((count + 1))
done < "$chains"
[ $count -gt 0 ] || fail "no chains in $chains"

iverilog -g2012 "${defines[@]}" -o "$out/scan.vvp" -s vds_scan_tb "$bench" "${netlists[@]}" $cells \
  > "$out/build.log" 2>&1 || fail "build, see $out/build.log"
timeout 7200 vvp -n "$out/scan.vvp" +chains=$count "${plusargs[@]}" > "$out/run.log" 2>&1 \
  || fail "simulation exit $?, see $out/run.log"

results=0
failed=()
lengths=()
done_line=""
while IFS= read -r line; do
  pattern='^SCAN result chain ([0-9]+) length ([0-9]+) invert ([01]) bits ([0-9]+) mismatches ([0-9]+) unknown ([0-9]+)$'
  case "$line" in
    "SCAN result "*)
      [[ $line =~ $pattern ]] || fail "unparsed line '$line' in $out/run.log"
      results=$((results + 1))
      lengths+=("${BASH_REMATCH[2]}")
      bits=${BASH_REMATCH[4]}
      if [ "${BASH_REMATCH[5]}" != 0 ] || [ "${BASH_REMATCH[6]}" != 0 ]; then
        failed+=("${BASH_REMATCH[1]}")
        echo "  chain ${BASH_REMATCH[1]}: ${BASH_REMATCH[5]} of $bits bits wrong, ${BASH_REMATCH[6]} unknown"
      fi
      ;;
    "SCAN chain "*) ;;
    "SCAN done "*) done_line=$line ;;
    SCAN*) fail "${line#SCAN }, see $out/run.log" ;;
  esac
done < "$out/run.log"
[ -n "$done_line" ] || fail "no end of simulation in $out/run.log"
[ $results = $count ] || fail "$results results for $count chains in $out/run.log"

shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -1)
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
figures="$count chains of $shortest to $longest flops, $bits bits judged at each output"
shadowed=0
off_chain=0
for log in "$out"/netlist_*.log; do
  design=${log#$out/netlist_}
  design=${design%.log}
  coverage=$(sed -n 's/^scan flops: //p' "$log")
  [ -n "$coverage" ] || fail "no scan flop count in $log"
  figures="$figures; $coverage"
  pattern='^nets named as ports: ([0-9]+) ?(.*)$'
  [[ $(grep '^nets named as ports: ' "$log") =~ $pattern ]] || fail "no port name count in $log"
  if [ "${BASH_REMATCH[1]}" != 0 ]; then
    shadowed=1
    figures="$figures; ${BASH_REMATCH[1]} nets of $design named as ports they do not drive (${BASH_REMATCH[2]})"
  fi
  pattern='^off chains: ([0-9]+) ?(.*)$'
  [[ $(grep '^off chains: ' "$log") =~ $pattern ]] || fail "no count of flops off the chains in $log"
  if [ "${BASH_REMATCH[1]}" != 0 ]; then
    off_chain=1
    figures="$figures; ${BASH_REMATCH[1]} scan-capable flops of $design off the chains (${BASH_REMATCH[2]})"
  fi
done
if [ ${#failed[@]} -gt 0 ] || [ $shadowed = 1 ] || [ $off_chain = 1 ]; then
  echo "scan-sim $level FAIL: $figures; chains ${failed[*]:-none} wrong"
  exit 1
fi
echo "scan-sim $level PASS: $figures"
