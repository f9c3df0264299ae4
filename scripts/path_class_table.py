#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run grouped into path classes by start and end unit.

python3 scripts/path_class_table.py SIGNOFF_OUT MODE CORNER [--check setup|hold] [--details PATHS.tsv]

Reads the endpoint slacks that the sign-off run wrote for one mode and corner (timing/MODE/CORNER/sta.tsv), and,
with --details, the logic depth, cell and wire delay and distance of each class's worst path from the table that
scripts/path_classes.tcl writes on the same parasitics."""
import argparse
import csv
import os
import re
import sys

# (class, rule on start and end), the first that matches binds
CLASSES = [
    ("scan shift", lambda s, e: s.startswith("scan_in") or e.startswith("scan_out")),
    ("result-stream ready into the drain's output registers", lambda s, e: s == "m_vout_tready"),
    ("row-store clock-gate enables", lambda s, e: e.endswith("/ENA") or e.endswith("/SE")),
    ("SRAM read into the lanes", lambda s, e: "u_macro" in s),
    ("adder to bank write", lambda s, e: "u_macro" in e),
    ("adder first stage: classify and order", lambda s, e: ".u_add.a1_" in e),
    ("adder second stage: alignment shift to sum", lambda s, e: ".u_add.a1_" in s and ".u_add.a2_" in e),
    ("adder third stage: normalize and round", lambda s, e: ".u_add.a2_" in s and ".u_add.sum" in e),
    ("stage-1 stall enable and dispatch", lambda s, e: e.startswith("u_intake.") and s.startswith("g_edge[")
     or "s1_stall" in s or e.startswith("s_vrow_tready")),
    ("stage-2 issue's count, compare and enable", lambda s, e: "s2_stall" in s or "s2_stall" in e),
    ("vertex-row broadcast into the edge lanes", lambda s, e: "s1_bcast_row" in s),
    ("hyperedge-row broadcast into the vertex lanes", lambda s, e: "s2_bcast_row" in s),
    ("stage-2 issue's id, pool and release logic", lambda s, e: s.startswith("u_issue.") and e.startswith("u_issue.")),
    ("stage-2 issue into the edge lanes' read tracking", lambda s, e: s.startswith("u_issue.") and e.startswith("g_edge[")),
    ("stage-2 issue into the vertex lanes", lambda s, e: s.startswith("u_issue.") and e.startswith("g_vertex[")),
    ("intake", lambda s, e: s.startswith("u_intake.") and e.startswith("u_intake.")),
    ("inside an edge lane", lambda s, e: s.startswith("g_edge[") and e.split(".")[0] == s.split(".")[0]),
    ("inside a vertex lane", lambda s, e: s.startswith("g_vertex[") and e.split(".")[0] == s.split(".")[0]),
    ("other port paths", lambda s, e: "." not in s.split("/")[0] or "." not in e.split("/")[0]),
    ("other", lambda s, e: True),
]


def unit(name):
    """The unit of a register or macro pin, or the port's name."""
    head = name.split("/")[0]
    match = re.match(r"^g_(edge|vertex)\[(\d+)\]\.", head)
    if match:
        return f"{match.group(1)} lane {match.group(2)}"
    if "." not in head:
        return "port " + re.sub(r"\[\d+\]$", "", head)
    return head.split(".")[0]


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise AssertionError("the last class takes every path")


def read_slacks(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    rows = []
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7:
                sys.exit(f"path classes: unparsed slack line in {path}: {line!r}")
            if words[1] == side and words[2] == check:
                rows.append((float(words[4]) * 1000.0, words[5], words[6]))
    if not rows:
        sys.exit(f"path classes: {path} holds no {check} slack")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("--check", default="setup", choices=("setup", "hold"))
    parser.add_argument("--details")
    parser.add_argument("--below", type=float, default=0.0, help="slack in ps under which an endpoint counts")
    parser.add_argument("--worst", type=int, metavar="N", help="list the N worst endpoints instead of the classes")
    args = parser.parse_args()

    rows = read_slacks(os.path.join(args.out, "timing", args.mode, args.corner, "sta.tsv"), args.check)
    if args.worst:
        print("\t".join(["slack ps", "start", "end", "units"]))
        for slack, end, start in sorted(rows)[:args.worst]:
            clean = [re.sub(r"\$_[A-Z_]*_", "", name_) for name_ in (start, end)]
            units = unit(start) if unit(start) == unit(end) else f"{unit(start)} to {unit(end)}"
            print("\t".join([f"{slack:.1f}"] + clean + [units]))
        return
    failing = [row for row in rows if row[0] < args.below]
    details = {}
    if args.details:
        with open(args.details) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                details[row["end_pin"]] = row

    classes = {}
    for slack, end, start in failing:
        name = classify(start, end)
        entry = classes.setdefault(name, [0, slack, end, start, 0.0])
        entry[0] += 1
        entry[4] += slack
        if slack < entry[1]:
            entry[1:4] = [slack, end, start]

    print(f"{args.check} at {args.mode}/{args.corner}: {len(failing)} of {len(rows)} endpoints below {args.below:g} ps, "
          f"worst {min(row[0] for row in rows):.1f} ps, total {sum(row[0] for row in failing):.1f} ps")
    header = ["class", "endpoints", "worst ps", "total ps", "depth", "cell ps", "wire ps", "distance um",
              "worst start", "worst end"]
    print("\t".join(header))
    for name, (count, worst, end, start, total) in sorted(classes.items(), key=lambda item: item[1][1]):
        detail = details.get(end)
        shape = [detail["depth"], detail["cell_ps"], detail["wire_ps"], detail["distance_um"]] if detail else ["", "", "", ""]
        clean = [re.sub(r"\$_[A-Z_]*_", "", name_) for name_ in (start, end)]
        print("\t".join([name, str(count), f"{worst:.1f}", f"{total:.1f}"] + shape + clean))


if __name__ == "__main__":
    main()
