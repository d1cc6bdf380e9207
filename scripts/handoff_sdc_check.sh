#!/bin/bash
set -u
if [ $# != 3 ]; then
  echo "handoff-sdc-check FAIL: give the prefix of its files, the flow SDC and the hand-off SDC"
  exit 1
fi
prefix=$1
flow_sdc=$2
handoff_sdc=$3
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${VDS_HANDOFF_THREADS:-4}
export VDS_HANDOFF_HELPER=${VDS_HANDOFF_HELPER:-/opt/signoff/sdc.tcl}
mkdir -p "$(dirname "$prefix")"
rm -f "$prefix".flow.* "$prefix".handoff.*

for file in "$flow_sdc" "$handoff_sdc"; do
  if [ ! -f "$file" ]; then
    echo "handoff-sdc-check FAIL: no SDC at $file"
    exit 1
  fi
done

# the database timed with the flow SDC, then with the hand-off SDC against it
VDS_HANDOFF_CHECK_KIND=flow VDS_HANDOFF_CHECK_SDC=$flow_sdc VDS_HANDOFF_CHECK_FIGURES=$prefix.flow.figures \
  openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_sdc_check.tcl" > "$prefix.flow.log" 2>&1
status=$?
if [ $status != 0 ] || ! grep -q "^handoff-sdc-check flow done$" "$prefix.flow.log"; then
  reason=$(grep -m1 "^handoff-sdc-check \(FAIL\|flow done with\)" "$prefix.flow.log" | sed 's/^handoff-sdc-check //')
  echo "handoff-sdc-check FAIL: $(basename "$handoff_sdc"), flow session: ${reason:-stopped with status $status}, see $prefix.flow.log"
  exit 1
fi

VDS_HANDOFF_CHECK_KIND=handoff VDS_HANDOFF_CHECK_SDC=$handoff_sdc VDS_HANDOFF_CHECK_FIGURES=$prefix.handoff.figures \
  VDS_HANDOFF_CHECK_REFERENCE=$prefix.flow.figures \
  openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_sdc_check.tcl" > "$prefix.handoff.log" 2>&1
status=$?

# The verdict line is required as well as the exit status, so that a crash
# after the comparison cannot pass.
verdict=$(grep -m1 "^handoff-sdc-check \(PASS\|FAIL\)" "$prefix.handoff.log")
if [ -z "$verdict" ]; then
  echo "handoff-sdc-check FAIL: $(basename "$handoff_sdc"): no verdict (status $status), see $prefix.handoff.log"
  exit 1
fi
echo "$verdict"
[ $status = 0 ] && [[ $verdict == "handoff-sdc-check PASS"* ]]
