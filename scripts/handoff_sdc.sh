#!/bin/bash
set -u
fail() {
  echo "handoff-sdc FAIL: $*"
  exit 1
}

[ $# = 4 ] || fail "give the output folder, the level, its database and the folder of its parasitics"
out=$1
level=$2
database=$3
parasitics=$4
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${VDS_HANDOFF_THREADS:-4}
export VDS_HANDOFF_HELPER=${VDS_HANDOFF_HELPER:-/opt/signoff/sdc.tcl}
unset VDS_TIMING_VIEW

[ -f "$database" ] || fail "no database at $database"
[ "$parasitics" = estimate ] || [ -d "$parasitics" ] || fail "no parasitics folder at $parasitics"
for mode in func shift; do
  [ -f "$root/flow/sdc/$level.$mode.sdc" ] || fail "no flow SDC at flow/sdc/$level.$mode.sdc"
done
for corner in SS TT FF; do
  name=VDS_HANDOFF_LIBERTY_$corner
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$out/log" || fail "cannot make $out"
rm -f "$out/$level".* "$out/log/$level".*

# The database and the flow SDCs must be the files that the level's sign-off
# run judged, and so must every Liberty file in the project that the run
# lists among its inputs.
if [ -n "${VDS_HANDOFF_REPORT:-}" ]; then
  python3 - "$root" "$VDS_HANDOFF_REPORT" "$database" "$root/flow/sdc/$level.func.sdc" "$root/flow/sdc/$level.shift.sdc" \
      $VDS_HANDOFF_LIBERTY_SS $VDS_HANDOFF_LIBERTY_TT $VDS_HANDOFF_LIBERTY_FF <<'PY' || exit 1
import hashlib, json, os, sys

root, report_path, files = sys.argv[1], sys.argv[2], sys.argv[3:]
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"handoff-sdc FAIL: cannot read the sign-off report {report_path}: {error}")
run = report.get("name", report_path)
judged = report.get("inputs", {})
wrong = []
for index, path in enumerate(files):
    shown = os.path.relpath(os.path.abspath(path), root)
    if shown.startswith("..") or (index >= 3 and shown not in judged):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if shown not in judged:
        wrong.append(f"{shown} is not among the inputs of {run}")
    elif judged[shown] != digest:
        wrong.append(f"{shown} is not the file that {run} judged")
if wrong:
    print("\n".join(sorted(set(wrong))))
    sys.exit(f"handoff-sdc FAIL: {len(set(wrong))} inputs differ from what sign-off judged")
print(f"handoff-sdc: inputs are those that {run} judged (SIGNOFF {report.get('verdict', 'none')})")
PY
  note="from $(realpath -s --relative-to="$root" "$database"), judged by sign-off run $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1])).get("name", "?"))' "$VDS_HANDOFF_REPORT")"
else
  echo "handoff-sdc: note: no sign-off report given, the inputs are not compared with a judged run"
  note="from $database, not compared with a sign-off run"
fi

# one session a level, mode and corner, since with several corners loaded
# OpenSTA mixes their clock latencies
failed=0
for mode in func shift; do
  for pair in slow:SS typ:TT fast:FF; do
    name=${pair%%:*}
    corner=${pair#*:}
    liberty=VDS_HANDOFF_LIBERTY_$corner
    spef=$parasitics/$corner.spef
    [ "$parasitics" = estimate ] && spef=estimate
    stem=$level.$mode.$name
    export VDS_HANDOFF_CORNER=$corner VDS_HANDOFF_DB=$database VDS_HANDOFF_SPEF=$spef \
      VDS_HANDOFF_LIBERTY=${!liberty} VDS_HANDOFF_WORK=$out/log/liberty_$corner

    VDS_HANDOFF_FLOW_SDC=$root/flow/sdc/$level.$mode.sdc VDS_HANDOFF_OUT=$out/$stem.sdc VDS_HANDOFF_MODE=$mode \
      VDS_HANDOFF_NOTE="$note, parasitics $(basename "$spef")" \
      openroad -no_init -threads "$threads" -exit "$root/scripts/handoff_sdc.tcl" > "$out/log/$stem.write.log" 2>&1
    status=$?
    if [ $status != 0 ] || ! grep -q "^handoff-sdc done" "$out/log/$stem.write.log"; then
      reason=$(grep -m1 "^handoff-sdc FAIL" "$out/log/$stem.write.log" | sed 's/^handoff-sdc FAIL: //')
      echo "handoff-sdc FAIL: $stem: ${reason:-stopped with status $status}, see $out/log/$stem.write.log"
      rm -f "$out/$stem.sdc"
      failed=1
      continue
    fi
    grep "^[a-z_]*_clk: mean arrival" "$out/log/$stem.write.log" | sed "s/^/$stem: /"

    if ! bash "$root/scripts/handoff_sdc_check.sh" "$out/log/$stem" "$root/flow/sdc/$level.$mode.sdc" "$out/$stem.sdc"; then
      mv -f "$out/$stem.sdc" "$out/log/$stem.failed.sdc"
      failed=1
    fi
  done
done
exit $failed
