#!/usr/bin/env python3
"""Targets of the specification that the sign-off run does not measure, and the results of the other own checks."""
import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")  # fill, decap and tap cells
LEF_FILES = {"R": "asap7sc7p5t_28_R_1x_220121a.lef", "L": "asap7sc7p5t_28_L_1x_220121a.lef",
             "SL": "asap7sc7p5t_28_SL_1x_220121a.lef", "macro": "fakeregfile_128x64.lef"}


class CheckError(Exception):
    pass


def read_lefs(folder):
    """{master: (width, height, class, flavour)} and the row height, from the kit's LEF files."""
    masters = {}
    row_height = None
    for flavour, name in LEF_FILES.items():
        macro = None
        site = False
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if line.startswith("MACRO "):
                    macro = words[1]
                    masters[macro] = [None, None, "", flavour]
                elif line.startswith("SITE "):
                    site = True
                elif line.startswith("END "):
                    macro = None
                    site = False
                elif site and words[:1] == ["SIZE"]:
                    row_height = float(words[3])
                elif macro and words[:1] == ["CLASS"]:
                    masters[macro][2] = " ".join(words[1:])
                elif macro and words[:1] == ["SIZE"]:
                    masters[macro][0:2] = [float(words[1]), float(words[3])]
    for name, (width, height, kind, _flavour) in masters.items():
        if width is None or not kind:
            raise CheckError(f"no size or class for {name} in the LEF files")
    if row_height is None:
        raise CheckError("no site in the LEF files")
    return masters, row_height


def read_def(path, row_height):
    """Core box in um from the rows, and the master of every component."""
    rows = []
    components = []
    dbu = None
    section = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["ROW"]:
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[:1] == ["-"]:
                components.append(words[2])
        else:
            raise CheckError(f"{path}: no END COMPONENTS")
    if dbu is None or not rows or not components:
        raise CheckError(f"{path}: units, rows or components missing")
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + row_height)
    return core, components


def utilization(path, masters, row_height):
    core, components = read_def(path, row_height)
    area = 0.0
    for master in components:
        if master not in masters:
            raise CheckError(f"{path}: master {master} is in no LEF file")
        width, height, kind, _flavour = masters[master]
        if kind not in PHYSICAL_CLASSES:
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100 * area / core_area, area, core_area, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/hexham_hae")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="default: BUILD/2_floorplan.def")
    parser.add_argument("--final", help="default: BUILD/final.def")
    parser.add_argument("--output", help="default: BUILD/own_checks.txt")
    parser.add_argument("--with", dest="others", action="append", default=[], metavar="FILE",
                        help="output of another own check, whose last line reads KEY pass or KEY FAIL")
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(args.build, "2_floorplan.def")
    final = args.final or os.path.join(args.build, "final.def")
    output = args.output or os.path.join(args.build, "own_checks.txt")
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

    rows = []

    def row(key, figure, limit, ok):
        rows.append((key, figure, limit, "figure" if ok is None else "pass" if ok else "FAIL"))

    try:
        masters, row_height = read_lefs(lef_folder)

        start, cell_area, core_area, _ = utilization(floorplan, masters, row_height)
        row("starting_utilization", f"{start:.2f}%", "inside the frozen outline", None)

        end, cell_area, core_area, components = utilization(final, masters, row_height)
        row("final_utilization", f"{end:.2f}%", "", None)

        cells = [m for m in components if masters[m][2] not in PHYSICAL_CLASSES and not masters[m][2].startswith("BLOCK")]
        slvt = sum(1 for m in cells if masters[m][3] == "SL")
        share = 100 * slvt / len(cells)
        row("slvt_share", f"{share:.2f}% ({slvt} of {len(cells)})", f"{SLVT_LIMIT_PCT:.0f}% at most", share <= SLVT_LIMIT_PCT)
    except (OSError, CheckError, ValueError, IndexError) as error:
        row("design_figures", f"could not run: {error}", "", False)

    for path in args.others:
        try:
            with open(path) as text:
                last = text.read().rstrip("\n").split("\n")[-1]
            match = re.match(r"^(\w+) (pass|FAIL)\b:? ?(.*)$", last)
            if not match:
                raise CheckError(f"unparsed last line {last!r}")
            rows.append((match.group(1), match.group(3), "", match.group(2)))
        except (OSError, CheckError) as error:
            rows.append((os.path.basename(path), f"could not read: {error}", "", "FAIL"))

    failed = [key for key, _figure, _limit, verdict in rows if verdict not in ("pass", "figure")]
    with open(output, "w") as report:
        report.write("Own checks of hexham_hae\n\n")
        report.write(f"Starting utilization from {floorplan}, final utilization and threshold flavours from {final}.\n")
        report.write("Utilization counts the standard cells without fill, decap and tap cells, and the macros, "
                     "over the core.\n\n")
        report.write(f"{'key':<22} {'verdict':<8} {'limit':<18} figure\n")
        for key, figure, limit, verdict in rows:
            report.write(f"{key:<22} {verdict:<8} {limit:<18} {figure}\n")
        report.write("\n")
        report.write(f"own_checks FAIL: {' '.join(failed)}\n" if failed else f"own_checks pass: {len(rows)} rows\n")
    print(open(output).read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
