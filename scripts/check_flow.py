#!/usr/bin/env python3
"""Fail on router violations or negative slack of the flow that signoff/pending does not list."""

import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def router_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
    return count


def slacks(path):
    values = {}
    with open(path) as result:
        for line in result:
            match = re.fullmatch(r"(setup_ps|hold_ps) (-?[0-9.]+)", line.strip())
            if not match:
                raise SystemExit(f"check_flow: unreadable line in {path}: {line.strip()}")
            values[match.group(1)] = float(match.group(2))
    for key in ("setup_ps", "hold_ps"):
        if key not in values:
            raise SystemExit(f"check_flow: {path} has no {key}")
    return values


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_flow.py DRC_REPORT RESULT PENDING")
    drc_report, result, pending = sys.argv[1:]
    keys = pending_keys(pending)
    violations = router_violations(drc_report)
    values = slacks(result)
    failures = []
    print(f"router violations {violations}, setup {values['setup_ps']} ps, hold {values['hold_ps']} ps")
    if violations and "grazer:routing" not in keys:
        failures.append(f"{violations} router violations and no pending row grazer:routing")
    for key in ("setup_ps", "hold_ps"):
        if values[key] < 0 and "grazer:slack" not in keys:
            failures.append(f"{key[:-3]} slack {values[key]} ps and no pending row grazer:slack")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS flow result")


if __name__ == "__main__":
    main()
