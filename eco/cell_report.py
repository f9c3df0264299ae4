#!/usr/bin/env python3
"""Cells of a change and its spares in a routed DEF, by function and by region of a 4 by 4 grid of the core:
python3 eco/cell_report.py DEF [START_PLACES]"""
import collections
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: python3 eco/cell_report.py DEF [START_PLACES]")
prefixes = {"eco1_": "change", "spare_": "spare"}
dbu = 1000
core = None
cells = []
inside = False
for line in open(sys.argv[1]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        core = (numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
        if match and not match.group(2).startswith(("FILLER", "DECAP")):
            cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / dbu,
                          int(match.group(4)) / dbu))
if core is None:
    sys.exit("cell_report: no DIEAREA")

by_function = collections.Counter()
by_region = collections.Counter()
for name, master, x, y in cells:
    kind = next((k for p, k in prefixes.items() if name.startswith(p)), None)
    if kind is None:
        continue
    function = re.sub(r"x(p\d+|\d+(p\d+)?f?)$", "", master.split("_ASAP7")[0])
    if kind == "change":
        role = ("scan link" if "scan_link" in name else "hold buffer" if "eco1_hold" in name
                else "repeater" if "eco1_repeater" in name
                else "flop" if function.startswith("SDF") else "logic")
    else:
        role = "spare"
    by_function[kind, role, function] += 1
    column = min(3, int(4 * (x - core[0]) / (core[2] - core[0])))
    row = min(3, int(4 * (y - core[1]) / (core[3] - core[1])))
    by_region[kind, f"c{column}r{row}"] += 1

print("kind role function cells")
for (kind, role, function), count in sorted(by_function.items()):
    print(f"{kind} {role} {function} {count}")
for kind in ("change", "spare"):
    total = sum(count for (k, _, _), count in by_function.items() if k == kind)
    print(f"{kind} total {total}")
print("region change spare")
for column in range(4):
    for row in range(4):
        region = f"c{column}r{row}"
        print(f"{region} {by_region['change', region]} {by_region['spare', region]}")

# distance of each change cell from its first place, where the start places are given
if len(sys.argv) == 3:
    start = {}
    for line in open(sys.argv[2]):
        words = line.split()
        if words[:1] == ["start"]:
            start[words[1]] = (float(words[3]), float(words[4]))
    moved = sorted((abs(x - start[n][0]) + abs(y - start[n][1]), n) for n, _, x, y in cells if n in start)
    if moved:
        print(f"legalized {len(moved)} cells from their first places: median {moved[len(moved) // 2][0]:.1f} um, "
              f"largest {moved[-1][0]:.1f} um ({moved[-1][1]})")
