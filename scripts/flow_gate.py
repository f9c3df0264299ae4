#!/usr/bin/env python3
"""Fail a layout run on router violations or negative slack that signoff/pending does not list.

Overflow needs no check here, because global routing without -allow_congestion stops the run on it.
"""
import re
import sys
from pathlib import Path


def last_match(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f"flow gate: no {what} in the log")
    return found[-1]


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_gate.py ROUTE_LOG STAGE_PREFIX PENDING")
    log_path, stage, pending_path = sys.argv[1:]
    log = Path(log_path).read_text()
    allowed = pending_keys(pending_path)
    misses = []

    setup = float(last_match(rf"^{stage}: setup worst slack (-?[0-9.]+) ps", log, "setup slack"))
    if setup < 0:
        misses.append(("flow_setup_slack", f"setup worst slack {setup} ps"))

    # placement reports setup alone, since hold is repaired with the tree
    hold = None
    if stage != "place":
        hold = float(last_match(rf"^{stage}: hold worst slack (-?[0-9.]+) ps", log, "hold slack"))
        if hold < 0:
            misses.append(("flow_hold_slack", f"hold worst slack {hold} ps"))

    if stage in ("route", "eco"):
        # an ECO that found nothing to repair leaves the routed layout as it was, whose log is beside its own
        routed = log
        if stage == "eco" and re.search(r"^eco: nothing to repair$", log, re.MULTILINE):
            routed = (Path(log_path).parent / "route.log").read_text()
        violations = int(last_match(r"Number of violations = ([0-9]+)\.", routed, "router violation count"))
        if "Complete detail routing" not in routed:
            sys.exit("flow gate: detailed routing did not complete")
        if violations:
            misses.append(("flow_router_violations", f"{violations} router violations"))

    failed = False
    for key, figure in misses:
        listed = key in allowed
        print(f"flow gate: {'listed' if listed else 'FAIL'} {key}: {figure}")
        failed |= not listed
    print(f"flow gate: {stage} setup {setup} ps, hold {hold} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
