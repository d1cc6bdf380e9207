#!/usr/bin/env python3
"""Print what failed in the sign-off reports under the given folders.

CI calls this when `make ci` fails, so that the end of its output names
each failed check with its failed items and notes, as report.json of the
run gives them. It judges nothing: the verdicts are the sign-off command's.
"""
import json
import pathlib
import sys


def main(roots):
    found = False
    for root in roots:
        for report in sorted(pathlib.Path(root).glob("*/report.json")):
            found = True
            data = json.loads(report.read_text())
            print(f"{report}: {data.get('verdict')}")
            for name, check in data.get("checks", {}).items():
                if not isinstance(check, dict) or check.get("status") != "fail":
                    continue
                print(f"  {name}: fail")
                for item in check.get("items", []):
                    if item.get("status") == "fail":
                        print(f"    {item.get('name')}: {item.get('text')}")
                for note in check.get("notes", []):
                    print(f"    note: {note}")
    if not found:
        print("no sign-off report under " + ", ".join(roots))


if __name__ == "__main__":
    main(sys.argv[1:])
