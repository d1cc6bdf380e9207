#!/bin/bash
set -u
fail() {
  echo "handoff FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: handoff.sh OUT_DIR VIEW=SOURCE..., and no view is listed"
out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# views
missing=()
for pair in "$@"; do
  view=${pair%%=*}
  source=${pair#*=}
  [ "$view" != "$pair" ] && [ -n "$view" ] || fail "no VIEW=SOURCE in '$pair'"
  if [ ! -f "$source" ]; then
    missing+=("$view from $source")
    continue
  fi
  mkdir -p "$out/$(dirname "$view")" && cp "$source" "$out/$view" || fail "cannot copy $source"
done
if [ ${#missing[@]} -gt 0 ]; then
  printf 'missing: %s\n' "${missing[@]}"
  fail "${#missing[@]} of $# views are missing"
fi

# Every view that a sign-off report lists among its inputs must be the file
# that the report judged, so that a stage rebuilt after the sign-off run
# cannot be handed off under its verdict.
commit=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
git -C "$root" diff --quiet HEAD 2> /dev/null || commit="$commit, with local changes"
python3 - "$root" "$out" "$commit" "$@" <<'PY'
import hashlib, json, os, sys

root, out, commit, pairs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

views = []
for pair in pairs:
    view, source = pair.split("=", 1)
    views.append((view, os.path.relpath(os.path.abspath(source), root), sha256(os.path.join(out, view))))

reports = {}
for view, source, _ in views:
    if view.endswith("report.json"):
        with open(os.path.join(out, view)) as handle:
            reports[source] = json.load(handle)
if not reports:
    sys.exit("handoff FAIL: no sign-off report among the views")

judged = {}
for source, report in reports.items():
    for path, digest in report.get("inputs", {}).items():
        judged[path] = (digest, report.get("name", source))

differ = []
lines = []
for view, source, digest in views:
    mark = ""
    if source in judged:
        mark = "judged by " + judged[source][1]
        if judged[source][0] != digest:
            differ.append(f"{view} ({source}) is not the file that {judged[source][1]} judged")
            mark += ", DIFFERS"
    lines.append(f"{view:42} {digest[:16]}  {source}  {mark}".rstrip())

verdicts = [f"{report.get('name', source)} SIGNOFF {report.get('verdict', 'none')}" for source, report in sorted(reports.items())]
with open(os.path.join(out, "MANIFEST.txt"), "w") as handle:
    handle.write(f"hand-off views of commit {commit}\n")
    handle.write("sign-off: " + ", ".join(verdicts) + "\n\n")
    handle.write("\n".join(lines) + "\n")

for text in differ:
    print(text)
if differ:
    sys.exit(f"handoff FAIL: {len(differ)} views differ from what sign-off judged")
checked = sum(1 for _, source, _ in views if source in judged)
print(f"handoff: {len(views)} views in {out}, {checked} of them the files that sign-off judged; " + ", ".join(verdicts))
PY
