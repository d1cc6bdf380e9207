#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/a1
failed=0
rm -rf "$out" && mkdir -p "$out" || exit 1

expect() {
  local name=$1 want=$2 says=$3
  shift 3
  if "$@" > "$out/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ $got != "$want" ]; then
    echo "FAIL $name: $got, see $out/$name.log"; failed=1
  elif ! grep -q "$says" "$out/$name.log"; then
    echo "FAIL $name: $got without '$says', see $out/$name.log"; failed=1
  else
    echo "ok   $name: $want, as expected"
  fi
}
apply() {
  make --no-print-directory -C "$root" a1-rtl VDS_A1_DIR="$out/$1" VDS_A1_RTL_SOURCE="$2" VDS_A1_RTL_PATCH="$3"
}
wake() {
  bash "$root/eco/a1/wake.sh" "$out/$1/wake" "$2" 2
}
source_copy() {
  rm -rf "$out/$1" && mkdir -p "$out/$1" && cp "$root"/rtl/*.v "$out/$1/" || exit 1
}

# the patch as committed, and the A1 tile it gives
expect clean pass "a1-rtl PASS" apply clean "$root/rtl" "$root/eco/a1/rtl.patch"
expect clean_wake pass "a1-wake PASS" wake clean "$out/clean/rtl"

# patch against sources that moved or changed
source_copy moved
sed -i '1i\\' "$out/moved/vds_tile.v"
expect moved fail "does not apply cleanly" apply moved_out "$out/moved" "$root/eco/a1/rtl.patch"
source_copy changed
sed -i 's/reset_term_q || init_term_q || batch_term_q/reset_term_q || batch_term_q || init_term_q/' "$out/changed/vds_tile_gate.v"
cmp -s "$root/rtl/vds_tile_gate.v" "$out/changed/vds_tile_gate.v" && { echo "FAIL changed: the enable line was not found"; exit 1; }
expect changed fail "does not apply cleanly" apply changed_out "$out/changed" "$root/eco/a1/rtl.patch"

# a patch that reaches outside the tile
cp "$root/eco/a1/rtl.patch" "$out/outside.patch"
printf '%s\n' 'diff --git a/rtl/vds_top.v b/rtl/vds_top.v' '--- a/rtl/vds_top.v' '+++ b/rtl/vds_top.v' \
  '@@ -1,1 +1,1 @@' "-$(head -1 "$root/rtl/vds_top.v")" "+$(head -1 "$root/rtl/vds_top.v") " >> "$out/outside.patch"
expect outside fail "rtl/vds_top.v is not a source of the tile" apply outside "$root/rtl" "$out/outside.patch"

# the A0 tile keeps its gate open through a batch
expect a0_wake fail "still open 400 cycles inside an open batch" wake a0 "$root/rtl"

# a wake through the queue term alone is too late
source_copy late
cp "$out/clean/rtl/"*.v "$out/late/"
sed -i 's/wake_term_q   <= pt_valid || (wake_term_q && !queue_term_q);/wake_term_q   <= 1'"'"'b0;/' "$out/late/vds_tile_gate.v"
cmp -s "$out/clean/rtl/vds_tile_gate.v" "$out/late/vds_tile_gate.v" && { echo "FAIL late: the wake term was not found"; exit 1; }
expect late_wake fail "of at most 2 cycles" wake late "$out/late"

# singletons sent as records
source_copy singles
cp "$out/clean/rtl/"*.v "$out/singles/"
sed -i 's/(record_take \&\& !record_single)/(record_take)/' "$out/singles/vds_tile.v"
cmp -s "$out/clean/rtl/vds_tile.v" "$out/singles/vds_tile.v" && { echo "FAIL singles: the filter was not found"; exit 1; }
expect singles_wake fail "2 records and 0 drops in the end beat" wake singles "$out/singles"

exit $failed
