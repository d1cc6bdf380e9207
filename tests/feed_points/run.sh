#!/bin/bash
# The feed-point check passes on the committed points and fails on a copy
# with one point moved.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/feed_points_test
mkdir -p "$out"
failed=0

if make -C "$root" --no-print-directory feed-points-check > "$out/committed.log" 2>&1; then
  echo "ok   committed points pass"
else
  echo "FAIL committed points do not pass, see $out/committed.log"
  failed=1
fi

sed '0,/"M9", /s/"M9", \([0-9]*\)\./"M9", 1\1./' "$root/signoff/vds_top.feed.toml" > "$out/moved.toml"
if cmp -s "$out/moved.toml" "$root/signoff/vds_top.feed.toml"; then
  echo "FAIL no point was moved in the broken copy"
  failed=1
elif make -C "$root" --no-print-directory feed-points-check VDS_FEED_REFERENCE="$out/moved.toml" > "$out/moved.log" 2>&1; then
  echo "FAIL a moved point passes"
  failed=1
elif grep -q "feed-points-check: FAIL" "$out/moved.log"; then
  echo "ok   a moved point fails"
else
  echo "FAIL the check stopped without its verdict, see $out/moved.log"
  failed=1
fi
exit $failed
