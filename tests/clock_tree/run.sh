#!/bin/bash
# The clock tree report passes the tile after its clock tree and fails on
# each broken input. VDS_CHECK_ODB and VDS_CHECK_SDC name the database and its
# constraints, VDS_CHECK_RUN the command that runs a script in the tile's flow
# settings.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_tree
out=$root/build/tests/clock_tree
rm -rf "$out"
mkdir -p "$out"
failed=0

for file in "${VDS_CHECK_ODB:-}" "${VDS_CHECK_SDC:-}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL no input at '$file'"
    exit 1
  fi
done

check() {
  local name=$1 database=$2 sdc=$3 spef=$4
  shift 4
  eval "$VDS_CHECK_RUN RUN_LOG_NAME_STEM=clock_tree_test_$name CORNERS=slow VDS_CLOCK_NAMES=core_clk \
    VDS_CLOCK_DB=$database VDS_CLOCK_SDC=$sdc VDS_CLOCK_SPEF=$spef VDS_CLOCK_OUT=$out/$name $*" > "$out/$name.log" 2>&1
}

mutate() {
  local mutation=$1
  eval "$VDS_CHECK_RUN RUN_SCRIPT=$here/mutate.tcl RUN_LOG_NAME_STEM=clock_tree_mutate_$mutation CORNERS=slow \
    VDS_MUTATION=$mutation VDS_MUTATE_IN=$VDS_CHECK_ODB VDS_MUTATE_SDC=$VDS_CHECK_SDC VDS_MUTATE_OUT=$out/$mutation" \
    > "$out/$mutation.mutate.log" 2>&1
}

expect() {
  local name=$1 verdict=$2 pattern=$3 status=$4
  if [ $verdict = PASS ] && [ $status = 0 ] && grep -q "^clock-tree PASS" "$out/$name.log"; then
    echo "ok   $name passes"
  elif [ $verdict = FAIL ] && [ $status != 0 ] && grep -q "^clock-tree FAIL: .*$pattern" "$out/$name.log"; then
    echo "ok   $name fails: $(grep -o "$pattern[^;]*" "$out/$name.log" | head -1)"
  else
    echo "FAIL $name: expected $verdict '$pattern', see $out/$name.log"
    failed=1
  fi
}

# the database as built
check built "$VDS_CHECK_ODB" "$VDS_CHECK_SDC" ""
expect built PASS "" $?

# registers cut from the clock net
mutate cut
check cut "$out/cut.odb" "$VDS_CHECK_SDC" ""
expect cut FAIL "3 unclocked sinks" $?
rm -f "$out/cut.odb"

# constraints without the clock
grep -v "^create_clock" "$VDS_CHECK_SDC" > "$out/no_clock.sdc"
check no_clock "$VDS_CHECK_ODB" "$out/no_clock.sdc" ""
expect no_clock FAIL "defines no clock core_clk" $?

# a missing database
check missing "$out/absent.odb" "$VDS_CHECK_SDC" ""
expect missing FAIL "no file .*absent.odb" $?

# estimated wires in a SPEF: whole, without the net after the port buffer,
# and with that buffer named as its net
mutate plain
check spef "$VDS_CHECK_ODB" "$VDS_CHECK_SDC" "$out/plain.spef"
expect spef PASS "" $?

net=$(awk '/^\*D_NET /{net=$2} /^\*I .*:Y O .*BUF/ && net ~ /^clknet_0_/{print net; exit}' "$out/plain.spef")
awk -v net="$net" '$1 == "*D_NET" && $2 == net {skip=1} !skip {print} skip && $1 == "*END" {skip=0}' \
  "$out/plain.spef" > "$out/dropped.spef"
check dropped "$VDS_CHECK_ODB" "$VDS_CHECK_SDC" "$out/dropped.spef"
expect dropped FAIL "1 drivers on clock paths without full parasitics" $?
rm -f "$out/plain.spef" "$out/dropped.spef"

mutate shadow
check shadow "$out/shadow.odb" "$VDS_CHECK_SDC" "$out/shadow.spef"
expect shadow FAIL "drivers on clock paths without full parasitics" $?
rm -f "$out/shadow.odb" "$out/shadow.spef"

exit $failed
