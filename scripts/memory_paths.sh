#!/bin/bash
set -u
if [ $# != 1 ]; then
  echo "memory-paths FAIL: give the output folder"
  exit 1
fi
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
command -v sta > /dev/null || { echo "memory-paths FAIL: no sta"; exit 1; }
mkdir -p "$out"
rm -f "$out/memory_paths.log"
sta -no_splash -exit "$root/scripts/memory_paths.tcl" > "$out/memory_paths.log" 2>&1
status=$?

# the verdict line is required as well as the exit status
verdict=$(grep -m1 "^memory-paths \(PASS\|FAIL\)" "$out/memory_paths.log")
if [ -z "$verdict" ]; then
  echo "memory-paths FAIL: no verdict (status $status), see $out/memory_paths.log"
  exit 1
fi
grep "^memory-paths \(read\|write\):" "$out/memory_paths.log"
echo "$verdict"
[ $status = 0 ] && [[ $verdict == "memory-paths PASS" ]]
