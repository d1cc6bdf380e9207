#!/bin/bash
# The memory path report must fail when the setup check is not derated to
# the slow-corner figure: the test reads the tile with a copy of its
# constraints that leaves out the derate of the memories' checks.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/memory_paths_test
rm -rf "$work"
mkdir -p "$work"
grep -v -- "-cell_check" "$root/flow/sdc/vds_tile.func.sdc" > "$work/no_check_derate.sdc"
if cmp -s "$work/no_check_derate.sdc" "$root/flow/sdc/vds_tile.func.sdc"; then
  echo "memory-paths-test FAIL: the constraints have no check derate to leave out"
  exit 1
fi
VDS_MEMORY_SDC=$work/no_check_derate.sdc bash "$root/scripts/memory_paths.sh" "$work/run" > "$work/result.txt" 2>&1
status=$?
if [ $status = 0 ] || ! grep -q "under the slow-corner 72 ps" "$work/result.txt"; then
  echo "memory-paths-test FAIL: the report did not fail on the underived setup check"
  cat "$work/result.txt"
  exit 1
fi
echo "memory-paths-test PASS: the report fails without the check derate"
