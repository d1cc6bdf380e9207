#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/flat_timing
rm -rf "$out"
mkdir -p "$out"
failed=0

for name in VDS_FLAT_TOP_NETLIST VDS_FLAT_TOP_SPEF VDS_FLAT_TILE_NETLIST VDS_FLAT_TILE_SPEF VDS_FLAT_TILE_VIEW; do
  if [ ! -f "${!name:-}" ]; then
    echo "FAIL no input at '${!name:-}' ($name)"
    exit 1
  fi
done

# missing tile parasitics
VDS_FLAT_TILE_SPEF=$out/absent.spef bash "$root/scripts/flat_timing.sh" "$out/missing" slow func > "$out/missing.log" 2>&1
status=$?
if [ $status = 0 ]; then
  echo "FAIL missing: the check passed without the tile SPEF"
  failed=1
elif grep -q "^flat-timing FAIL: tile session: no file at $out/absent.spef (VDS_FLAT_TILE_SPEF)" "$out/missing.log"; then
  echo "ok   missing fails without the tile SPEF"
else
  echo "FAIL missing: no message on the absent SPEF, see $out/missing.log"
  failed=1
fi

# One input pin of a tile cell is moved to a net of its own, which the
# tile's SPEF still places on the old net.
cut=$(grep -n -m1 -E '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\.A\(net[0-9]+\),$' "$VDS_FLAT_TILE_NETLIST")
if [ -z "$cut" ]; then
  echo "FAIL cut_net: no input pin to cut in $VDS_FLAT_TILE_NETLIST"
  exit 1
fi
line=${cut%%:*}
awk -v line="$line" '
  !declared && /^ *wire / { print " wire vds_cut_net;"; declared = 1 }
  NR == line { sub(/\.A\(net[0-9]+\)/, ".A(vds_cut_net)") }
  { print }' "$VDS_FLAT_TILE_NETLIST" > "$out/tile_cut.v"
echo "cut at line $line: $(sed -n "${line}p" "$VDS_FLAT_TILE_NETLIST" | tr -s ' ')" > "$out/cut_net.txt"
if cmp -s "$VDS_FLAT_TILE_NETLIST" "$out/tile_cut.v"; then
  echo "FAIL cut_net: the netlist was not changed"
  failed=1
elif VDS_FLAT_TILE_NETLIST=$out/tile_cut.v bash "$root/scripts/flat_timing.sh" "$out/cut_net" slow func \
    > "$out/cut_net.log" 2>&1; then
  echo "FAIL cut_net: the check passed with a cut net"
  failed=1
elif grep -q "^flat-timing FAIL: .*pins are not on the net that the file puts them on" "$out/cut_net.log"; then
  echo "ok   cut_net fails: $(grep -o '[0-9]* pins are not on the net that the file puts them on ([^)]*)' "$out/cut_net.log" | head -1)"
else
  echo "FAIL cut_net: the cut pin was not reported, see $out/cut_net.log"
  failed=1
fi

# holding taken away: the tile's functional SDC without its case analysis
grep -v '^set_case_analysis' "$root/flow/sdc/vds_tile.func.sdc" > "$out/unheld.sdc"
if cmp -s "$root/flow/sdc/vds_tile.func.sdc" "$out/unheld.sdc"; then
  echo "FAIL unheld: the SDC was not changed"
  failed=1
elif VDS_FLAT_SCOPE=tile VDS_FLAT_CORNER=slow VDS_FLAT_MODE=func VDS_FLAT_SDC=$out/unheld.sdc \
    VDS_FLAT_FIGURES=$out/unheld.figures sta -no_splash -exit "$root/scripts/flat_timing.tcl" > "$out/unheld.log" 2>&1; then
  echo "FAIL unheld: the tile passed without scan_en and test_mode held"
  failed=1
elif grep -q "^flat-timing FAIL: [0-9]* of [0-9]* scan and test enables are not held at 0" "$out/unheld.log"; then
  echo "ok   unheld fails: $(grep -o '[0-9]* of [0-9]* scan and test enables are not held at 0' "$out/unheld.log")"
else
  echo "FAIL unheld: the free enables were not reported, see $out/unheld.log"
  failed=1
fi

# One tile copy takes its scan_en from a net of its own, which no case value
# reaches. The top alone sees it at the tile view's pin, and the flat session
# at the tile copy's scan flops.
awk '
  !declared && /^ *wire / { print " wire vds_cut_scan_en;"; declared = 1 }
  /^ *vds_tile u_tile3 / { inside = 1 }
  inside && /\.scan_en\(/ { sub(/\.scan_en\([^)]*\)/, ".scan_en(vds_cut_scan_en)"); inside = 0 }
  { print }' "$VDS_FLAT_TOP_NETLIST" > "$out/top_cut.v"
if ! grep -q "\.scan_en(vds_cut_scan_en)" "$out/top_cut.v"; then
  echo "FAIL tile_unheld: the netlist was not changed"
  failed=1
else
  VDS_FLAT_TOP_NETLIST=$out/top_cut.v bash "$root/scripts/flat_timing.sh" "$out/tile_unheld" slow func \
    > "$out/tile_unheld.log" 2>&1
  status=$?
  if [ $status = 0 ]; then
    echo "FAIL tile_unheld: the check passed with a tile copy free of scan_en"
    failed=1
  elif grep -q "^flat-timing FAIL: top session: 1 of [0-9]* scan and test enables are not held at 0, such as u_tile3/scan_en," \
      "$out/tile_unheld.log"; then
    echo "ok   tile_unheld fails in the top session: $(grep -o '1 of [0-9]* .*u_tile3/scan_en' "$out/tile_unheld.log")"
  else
    echo "FAIL tile_unheld: the free tile pin was not reported, see $out/tile_unheld.log"
    failed=1
  fi

  VDS_FLAT_SCOPE=flat VDS_FLAT_CORNER=slow VDS_FLAT_MODE=func VDS_FLAT_SDC=$root/flow/sdc/vds_top.func.sdc \
    VDS_FLAT_TOP_NETLIST=$out/top_cut.v sta -no_splash -exit "$root/scripts/flat_timing.tcl" > "$out/tile_unheld_flat.log" 2>&1
  status=$?
  if [ $status = 0 ]; then
    echo "FAIL tile_unheld_flat: the flat session passed with a tile copy free of scan_en"
    failed=1
  elif grep -q "^flat-timing FAIL: [0-9]* of [0-9]* scan and test enables are not held at 0, such as u_tile3/" \
      "$out/tile_unheld_flat.log"; then
    echo "ok   tile_unheld_flat fails: $(grep -o '[0-9]* of [0-9]* scan and test enables are not held at 0' "$out/tile_unheld_flat.log")"
  else
    echo "FAIL tile_unheld_flat: the free tile copy was not reported, see $out/tile_unheld_flat.log"
    failed=1
  fi
fi

exit $failed
