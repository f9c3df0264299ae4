#!/usr/bin/env python3
"""Summarise spread runs made with the read-port probe: each figure per seed, and the port use of each
overlapping tile of the first log."""
import re
import statistics
import sys

TILES = ["ids1_overlap", "ids2_overlap", "ids3_overlap", "ids4_overlap",
         "ids1_after", "ids2_after", "ids3_after", "ids4_after"]


def parse(path):
    text = open(path).read()
    if "test spread" not in text:
        sys.exit(f"{path}: not a spread run")
    if re.search(r"got \S+, model", text):
        sys.exit(f"{path}: wrong results")
    if re.search(r"%Error|[Aa]ssertion", text):
        sys.exit(f"{path}: failed assertion or error")
    seed = re.search(r"test spread, seed (\d+)", text).group(1)
    figures = {m.group(1): float(m.group(2))
               for m in re.finditer(r"^FIGURE (stage\d_spread_\w+) ([\d.]+)$", text, re.M)}
    if len(figures) != 16:
        sys.exit(f"{path}: {len(figures)} throughput figures, 16 expected")
    ports = {}
    for m in re.finditer(r"^MEASURE tile (\d+) overlap_cycles (\d+) .*$", text, re.M):
        banks = re.findall(r"bank\d used (\d+) wasted (\d+) tracking (\d+) held (\d+) idle (\d+) "
                           r"\(store beats (\d+), no dispatch (\d+)\)", m.group(0))
        if len(banks) != 4:
            sys.exit(f"{path}: unparsed probe line for tile {m.group(1)}")
        ports[int(m.group(1))] = (int(m.group(2)), [tuple(map(int, b)) for b in banks])
    if len(ports) != 8:
        sys.exit(f"{path}: probe lines for {len(ports)} tiles, 8 expected")
    ahead = {int(m.group(1)): tuple(map(int, m.groups()[1:]))
             for m in re.finditer(r"^MEASURE tile (\d+) writes_ahead below_8 (\d+) 8_to_11 (\d+) 12_to_15 (\d+) "
                                  r"16_to_31 (\d+) from_32 (\d+)$", text, re.M)}
    if len(ahead) != 8:
        sys.exit(f"{path}: write distances for {len(ahead)} tiles, 8 expected")
    return seed, figures, (ports, ahead)


def main():
    runs = [parse(path) for path in sys.argv[1:]]
    if not runs:
        sys.exit("no logs")
    print("figure                        min    mean   by seed " + " ".join(seed for seed, _, _ in runs))
    for stage in (1, 2):
        for tile in TILES:
            name = f"stage{stage}_spread_{tile}"
            values = [figures[name] for _, figures, _ in runs]
            print(f"{name:28s} {min(values):.3f}  {statistics.mean(values):.3f}  "
                  + " ".join(f"{v:.3f}" for v in values))
    seed, _, (ports, ahead) = runs[0]
    print()
    print(f"read port while both stages run, seed {seed}, in % of the overlap cycles, mean of the four banks")
    print("tile           cycles  stage-1 reads  unused reads  stage-2 reads  free store beats  idle  updates held")
    for index, tile in enumerate(TILES[:4], start=1):
        cycles, banks = ports[index]
        if cycles == 0:
            sys.exit(f"tile {tile}: no overlap measured")
        def share(column):
            return 100.0 * statistics.mean(b[column] for b in banks) / cycles
        idle = statistics.mean(b[4] - b[5] for b in banks) * 100.0 / cycles
        print(f"{tile:14s} {cycles:6d}  {share(0):12.1f}  {share(1):12.1f}  {share(2):13.1f}  "
              f"{share(5):16.1f}  {idle:4.1f}  {share(3):12.1f}")
    print()
    print(f"stage-1 updates while both stages run, seed {seed}, by hyperedges ahead of the current list, in %")
    print("tile           updates  below 8  8 to 11  12 to 15  16 to 31  32 and more")
    for index, tile in enumerate(TILES[:4], start=1):
        counts = ahead[index]
        total = sum(counts)
        if total == 0:
            print(f"{tile:14s} {total:7d}")
            continue
        print(f"{tile:14s} {total:7d}  " + "  ".join(f"{100.0 * c / total:7.1f}" for c in counts))


main()
