#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
steps=$root/build/signoff-steps
times=$root/build/signoff-times.txt
cd "$root" || exit 1

stamp() { date '+%Y-%m-%d %H:%M:%S'; }

# begin
if [ "${1:-}" = begin ]; then
  rm -rf "$steps"
  mkdir -p "$steps" || exit 1
  date +%s > "$steps/start"
  {
    echo "sign-off run of commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown)$(git diff --quiet HEAD 2> /dev/null || echo ', with local changes')"
    printf '%-26s %-19s  %-19s  %8s  %s\n' step start end seconds result
  } > "$times"
  exit 0
fi

# summary
if [ "${1:-}" = summary ]; then
  shift
  failed=0
  echo
  echo "sign-off run summary (logs in build/signoff-steps)"
  for name in "$@"; do
    status=$steps/$name.status
    if [ ! -f "$status" ]; then
      printf '%-26s FAIL  never ran\n' "$name"
      failed=1
      continue
    fi
    read -r result seconds < "$status"
    line=$(sed -n 2p "$status")
    printf '%-26s %-5s %6s s  %s\n' "$name" "$result" "$seconds" "$line"
    [ "$result" = pass ] || failed=1
  done
  if [ -f "$steps/start" ]; then
    start=$(cat "$steps/start")
    end=$(date +%s)
    printf '%-26s %-19s  %-19s  %8d  %s\n' "whole run" "$(date -d "@$start" '+%Y-%m-%d %H:%M:%S')" \
      "$(stamp)" $((end - start)) "$([ $failed = 0 ] && echo pass || echo FAIL)" >> "$times"
  else
    echo "no start time in $steps"
    failed=1
  fi
  if [ $failed = 0 ]; then
    echo "signed off: SIGNOFF PASS at every level and every own check passed"
  else
    echo "not signed off"
  fi
  exit $failed
fi

# one step
if [ $# -lt 4 ]; then
  echo "usage: signoff_step.sh begin | summary STEP... | STEP NEEDED STAMPS COMMAND..."
  exit 2
fi
name=$1
needed=$2
stamps=$3
shift 3
mkdir -p "$steps"
log=$steps/$name.log
status=$steps/$name.status
rm -f "$status"

missing=()
if [ "$needed" != - ]; then
  for other in ${needed//,/ }; do
    [ "$(cut -d' ' -f1 "$steps/$other.status" 2> /dev/null | head -1)" = pass ] || missing+=("$other")
  done
fi

start=$(date +%s)
started=$(stamp)
echo "$started $name started"
if [ ${#missing[@]} -gt 0 ]; then
  echo "not run: ${missing[*]} did not pass" > "$log"
  result=FAIL
  line="not run: ${missing[*]} did not pass"
else
  echo "$*" > "$log"
  "$@" >> "$log" 2>&1
  code=$?
  result=pass
  [ $code = 0 ] || result=FAIL
  if [ "$1" = signoff ]; then
    line=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
    # Only SIGNOFF PASS signs a level off, and OPEN and PARTIAL exit 0 too.
    if [ -z "$line" ]; then
      result=FAIL
      line="no verdict line, exit status $code"
    elif [[ $line != "SIGNOFF PASS"* ]]; then
      result=$(echo "$line" | cut -d' ' -f2)
    fi
  else
    line=$(grep -E '(PASS|FAIL)\b|: passed$|: [0-9]+ failed$' "$log" | grep -v '^ok \|^ *fail ' | tail -1)
    [ $code = 0 ] || line="exit status $code${line:+: $line}"
  fi
fi
end=$(date +%s)
printf '%s %d\n%s\n' "$result" $((end - start)) "$line" > "$status"
echo "$(stamp) $name $result${line:+: $line}"
printf '%-26s %-19s  %-19s  %8d  %s\n' "$name" "$started" "$(stamp)" $((end - start)) "$result" >> "$times"

# Stage stamps touched during a flow step give each stage's wall time.
if [ "$stamps" != - ] && [ -d "$stamps" ]; then
  previous=$start
  for done in $(ls -tr "$stamps"/*.done 2> /dev/null); do
    touched=$(stat -c %Y "$done")
    [ "$touched" -ge "$start" ] || continue
    printf '  %-24s %-19s  %-19s  %8d\n' "$(basename "$done" .done)" "$(date -d "@$previous" '+%Y-%m-%d %H:%M:%S')" \
      "$(date -d "@$touched" '+%Y-%m-%d %H:%M:%S')" $((touched - previous)) >> "$times"
    previous=$touched
  done
fi
exit 0
