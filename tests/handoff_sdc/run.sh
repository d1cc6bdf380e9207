#!/bin/bash
# The hand-off SDC check passes the tile's functional SDC as written for the
# slow corner and fails on each broken one. VDS_CHECK_ODB names the database,
# VDS_CHECK_SPEF its slow parasitics (or estimate) and VDS_HANDOFF_LIBERTY_SS
# the slow Liberty files.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/handoff_sdc
rm -rf "$out"
mkdir -p "$out"
failed=0

if [ ! -f "${VDS_CHECK_ODB:-}" ]; then
  echo "FAIL no database at '${VDS_CHECK_ODB:-}'"
  exit 1
fi
if [ "${VDS_CHECK_SPEF:-}" != estimate ] && [ ! -f "${VDS_CHECK_SPEF:-}" ]; then
  echo "FAIL no parasitics at '${VDS_CHECK_SPEF:-}'"
  exit 1
fi
if [ -z "${VDS_HANDOFF_LIBERTY_SS:-}" ]; then
  echo "FAIL VDS_HANDOFF_LIBERTY_SS is not set"
  exit 1
fi

flow_sdc=$root/flow/sdc/vds_tile.func.sdc
threads=${VDS_HANDOFF_THREADS:-4}
export VDS_HANDOFF_CORNER=SS VDS_HANDOFF_DB=$VDS_CHECK_ODB VDS_HANDOFF_SPEF=$VDS_CHECK_SPEF \
  VDS_HANDOFF_LIBERTY=$VDS_HANDOFF_LIBERTY_SS VDS_HANDOFF_WORK=$out/liberty VDS_HANDOFF_HELPER=/opt/signoff/sdc.tcl
unset VDS_TIMING_VIEW

# the hand-off session alone, against the figures of the flow SDC
handoff_session() {
  local name=$1 sdc=$2 reference=$3
  VDS_HANDOFF_CHECK_KIND=handoff VDS_HANDOFF_CHECK_SDC=$sdc VDS_HANDOFF_CHECK_FIGURES=$out/$name.figures \
    VDS_HANDOFF_CHECK_REFERENCE=$reference \
    openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_sdc_check.tcl" > "$out/$name.log" 2>&1
}

expect_fail() {
  local name=$1 status=$2 pattern=$3
  if [ $status = 0 ]; then
    echo "FAIL $name: the check passed"
    failed=1
  elif grep -q "^handoff-sdc-check FAIL: .*$pattern" "$out/$name.log"; then
    echo "ok   $name fails: $(grep -o "$pattern[^;]*" "$out/$name.log" | head -1)"
  else
    echo "FAIL $name: expected '$pattern', see $out/$name.log"
    failed=1
  fi
}

# written and checked as make handoff does
VDS_HANDOFF_FLOW_SDC=$flow_sdc VDS_HANDOFF_OUT=$out/vds_tile.func.slow.sdc VDS_HANDOFF_MODE=func \
  openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_sdc.tcl" > "$out/write.log" 2>&1
if [ $? != 0 ] || ! grep -q "^handoff-sdc done" "$out/write.log"; then
  echo "FAIL write: no hand-off SDC, see $out/write.log"
  exit 1
fi
bash "$root/scripts/handoff_sdc_check.sh" "$out/built" "$flow_sdc" "$out/vds_tile.func.slow.sdc" > "$out/built.txt" 2>&1
if [ $? = 0 ] && grep -q "^handoff-sdc-check PASS" "$out/built.txt"; then
  echo "ok   built passes: $(grep -o '[0-9]* figures, largest change [0-9.]* ps' "$out/built.txt")"
else
  echo "FAIL built: the written SDC does not pass, see $out/built.txt"
  exit 1
fi

# one port's input delay 10 ps later
line=$(grep -m1 '^set_input_delay -clock core_clk -max [0-9.-]* \$data_inputs$' "$out/vds_tile.func.slow.sdc")
if [ -z "$line" ]; then
  echo "FAIL shifted: no -max input delay of \$data_inputs in the written SDC"
  failed=1
else
  value=$(echo "$line" | awk '{print $5}')
  { cat "$out/vds_tile.func.slow.sdc"
    echo "set_input_delay -clock core_clk -max $(awk -v value="$value" 'BEGIN { printf "%.2f", value + 10 }') [get_ports {pt_data[7]}]"
  } > "$out/shifted.sdc"
  handoff_session shifted "$out/shifted.sdc" "$out/built.flow.figures"
  status=$?
  if ! grep -q '^differs: port input pt_data\[7\] core_clk setup by -\(9\.9[5-9]\|10\.0[0-4]\)[0-9]* ps' "$out/shifted.log"; then
    echo "FAIL shifted: pt_data[7] is not reported 10 ps worse, see $out/shifted.log"
    failed=1
  else
    expect_fail shifted $status "[0-9]* figures differ by more than 0.5 ps"
  fi
fi

# port delays against the mean arrival instead of the reference register's
# early and late arrivals
awk '
  /^# core_clk at SS: mean arrival/ { mean = $7 }
  /^# reference register .*: [0-9.]* ps early, [0-9.]* ps late$/ { early = $(NF-5); late = $(NF-2) }
  /^set_input_delay -clock core_clk -max / { $5 = sprintf("%.2f", $5 - late + mean) }
  /^set_input_delay -clock core_clk -min / { $5 = sprintf("%.2f", $5 - early + mean) }
  /^set_output_delay -clock core_clk -max / { $5 = sprintf("%.2f", $5 + late - mean) }
  /^set_output_delay -clock core_clk -min / { $5 = sprintf("%.2f", $5 + early - mean) }
  { print }' "$out/vds_tile.func.slow.sdc" > "$out/mean.sdc"
if [ "$(grep -c '^set_\(in\|out\)put_delay' "$out/mean.sdc")" != 4 ] || cmp -s "$out/vds_tile.func.slow.sdc" "$out/mean.sdc"; then
  echo "FAIL mean: the port delays were not rewritten"
  failed=1
else
  handoff_session mean "$out/mean.sdc" "$out/built.flow.figures"
  expect_fail mean $? "[0-9]* figures differ by more than 0.5 ps"
fi

# a figure line that the comparison cannot read
{ cat "$out/built.flow.figures"; echo "port input pt_valid core_clk setup fast"; } > "$out/unread.reference"
handoff_session unread "$out/vds_tile.func.slow.sdc" "$out/unread.reference"
expect_fail unread $? "unparsed line 'port input pt_valid core_clk setup fast'"

# the flow SDC, which needs the sign-off helper
handoff_session helper "$flow_sdc" "$out/built.flow.figures"
expect_fail helper $? "does not stand alone: 'source'"

# no hand-off SDC
bash "$root/scripts/handoff_sdc_check.sh" "$out/missing" "$flow_sdc" "$out/absent.sdc" > "$out/missing.log" 2>&1
expect_fail missing $? "no SDC at $out/absent.sdc"

exit $failed
