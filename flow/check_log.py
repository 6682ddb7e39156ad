#!/usr/bin/env python3
"""Constraint and layout findings in an OpenROAD log"""

import pathlib
import re
import sys

FINDINGS = [
    (r"^Warning: There (are|is) \d+ ", "check_setup"),
    (r"^\[WARNING STA-\d+\].*not found", "a constraint matches nothing"),
    (r"^\[WARNING STA-\d+\].*no valid objects", "a constraint matches nothing"),
    (r"^\[(ERROR|WARNING) PSM-\d+\]", "power grid"),
    (r"^\[ERROR ", "error"),
    (r"^CHECK FAIL", "layout"),
    (r"^Error", "error"),
]

path = pathlib.Path(sys.argv[1])
if not path.is_file():
    sys.exit(f"check_log: FAILED, no log {path}")
lines = path.read_text(errors="replace").splitlines()
if not any(line.startswith("check: ") and line.endswith(" done") for line in lines):
    sys.exit(f"check_log: FAILED, {path.name} did not run to its end")

# Report each finding with the lines that follow it
failed = 0
for number, line in enumerate(lines):
    for pattern, kind in FINDINGS:
        if re.search(pattern, line):
            failed += 1
            print(f"check_log: {path.name}:{number + 1}: {kind}: {line}")
            for detail in lines[number + 1:number + 6]:
                if not detail.startswith("  "):
                    break
                print(f"check_log:     {detail.strip()}")
            break

# Count unconstrained endpoints from report_checks -unconstrained
for number, line in enumerate(lines):
    if re.search(r"\(unconstrained\)|No paths found", line) and "unconstrained" in line:
        failed += 1
        print(f"check_log: {path.name}:{number + 1}: unconstrained path: {line}")

print(f"check_log: {path.name}: {failed} findings")
sys.exit(1 if failed else 0)
