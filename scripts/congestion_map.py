#!/usr/bin/env python3
"""Coarse map of the global router's congestion report: gcells over capacity per tile of the die."""
import re
import sys

WIDTH, HEIGHT = 210.276, 168.210
COLUMNS, ROWS = 14, 8


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py 5_congestion.rpt")
    counts = [[0] * COLUMNS for _ in range(ROWS)]
    total = 0
    worst = 0
    with open(sys.argv[1]) as report:
        text = report.read()
    entries = text.split("violation type:")[1:]
    if not entries:
        sys.exit(f"{sys.argv[1]}: no congestion entries")
    for entry in entries:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        level = re.search(r"congestion:(\d+)", entry)
        if not box or not level:
            sys.exit(f"{sys.argv[1]}: unparsed entry: {entry.strip()[:80]}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        column = min(COLUMNS - 1, int(x / WIDTH * COLUMNS))
        row = min(ROWS - 1, int(y / HEIGHT * ROWS))
        counts[row][column] += 1
        total += 1
        worst = max(worst, int(level.group(1)))
    print(f"{total} gcells over the adjusted capacity, by at most {worst} tracks; "
          f"tiles of {WIDTH / COLUMNS:.1f} by {HEIGHT / ROWS:.1f} um, north up")
    for row in reversed(range(ROWS)):
        print(" ".join(f"{c:4d}" for c in counts[row]))


main()
