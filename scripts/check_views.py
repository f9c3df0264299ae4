#!/usr/bin/env python3
"""Read every hand-off view back: python3 scripts/check_views.py [--build BUILD]"""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import Counter

TIMEOUT_S = 900
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "1200_func", "shift")  # the functional constraints of each level, and shift


class CheckError(Exception):
    pass


def setting(name, path="flow/settings.tcl"):
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"^set {name} (\S+)$", line.strip())
            if match:
                return match.group(1)
    raise CheckError(f"{path}: no {name}")


def read_die(def_path):
    units = None
    with open(def_path) as text:
        for line in text:
            match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS "):
                break
    raise CheckError(f"no UNITS or DIEAREA in {def_path}")


def read_table(path, fields):
    rows = {}
    with open(path) as text:
        for line in text:
            parts = line.split()
            if len(parts) != fields:
                raise CheckError(f"unparsed line {line.strip()!r} in {path}")
            rows[parts[0]] = parts[1:]
    return rows


def scan_port_warning(line, ports):
    # the timing views give scan ports no arcs, since the functional mode holds them constant
    named = [token for token in re.findall(r"[\w\[\]]+", line) if token in ports]
    return bool(named) and all(name.startswith("scan_") for name in named)


def run_session(key, script, environment, build, logs, ports_file):
    pnr = shlex.split(os.environ.get("PNR", ""))
    if not pnr:
        raise CheckError("no layout command in PNR, which the make include of the tools exports")
    log_path = os.path.join(logs, f"check_views_{key}.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    command = pnr + ["-log", log_path, script]
    try:
        result = subprocess.run(command, env={**os.environ, "FLOW_BUILD_DIR": build, **environment},
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"no result after {TIMEOUT_S} s, see {log_path}")
    if not os.path.exists(log_path):
        raise CheckError(f"no log {log_path}")
    with open(log_path) as text:
        lines = text.read().splitlines()

    figures = []
    noted = []
    problems = []
    kind = key.split("_")[0]
    for line in lines:
        if line.startswith("check_views: "):
            figures.append(line[len("check_views: "):])
        if re.search(r"\[(WARNING|ERROR|CRITICAL)\b", line) or line.startswith("Error"):
            if kind == "liberty" and "WARNING" in line and scan_port_warning(line, read_table(ports_file, 3)):
                noted.append("scan ports without arcs")
            else:
                problems.append(line.strip())
    if result.returncode != 0 or problems:
        shown = "; ".join(problems[:3]) or f"exit {result.returncode}"
        raise CheckError(f"{shown} (see {log_path})")
    if f"{kind} read" not in figures:
        raise CheckError(f"the session ended before its last step, see {log_path}")
    return "; ".join([figure for figure in figures if figure != f"{kind} read"] + sorted(set(noted)))


def check_layout(build, design):
    import klayout.db as db

    gds_path = os.path.join(build, "final.gds")
    work = os.path.join(build, "check_views")
    macro = setting("macro_cell")
    x0, y0, x1, y1 = read_die(os.path.join(build, "final.def"))
    netlist_masters = {name: int(count[0]) for name, count in read_table(os.path.join(work, "masters.txt"), 2).items()}
    with open(os.path.join(build, f"{design}.pins.csv")) as text:
        header = text.readline().strip()
        if header != "port,edge,layer,x_um,y_um":
            raise CheckError(f"the pin order starts with {header!r}")
        rows = [line.strip().split(",") for line in text if line.strip()]

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [design]:
        raise CheckError(f"top cells {[cell.name for cell in tops]}, not {design} alone")
    top = tops[0]
    box = top.dbbox()
    tolerance = layout.dbu / 2
    if max(abs(box.left - x0), abs(box.bottom - y0), abs(box.right - x1), abs(box.top - y1)) > tolerance:
        raise CheckError(f"the top cell's box is {box}, the die ({x0},{y0};{x1},{y1})")

    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    differ = [f"{name} ({count} in the netlist, {placed[name]} in the GDS)"
              for name, count in sorted(netlist_masters.items()) if placed[name] != count]
    if differ:
        raise CheckError(f"{len(differ)} masters placed another number of times: {', '.join(differ[:5])}")
    empty = sorted(name for name in netlist_masters if layout.cell(name).bbox().empty())
    if empty != [macro]:
        raise CheckError(f"empty cells {empty}, where only {macro} has no layout")

    # pin labels on the label layer of each pin's metal, over a pin shape of that metal
    with open(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")) as text:
        layer_map = dict(re.findall(r"'(\w+(?:\.LABEL|\.PIN)) : (\d+/\d+)'", text.read()))
    labels = {}
    for layer in {row[2] for row in rows}:
        if f"{layer}.LABEL" not in layer_map or f"{layer}.PIN" not in layer_map:
            raise CheckError(f"no label or pin layer of {layer} in the kit's layer map")
        label_index = layout.find_layer(db.LayerInfo(*map(int, layer_map[f"{layer}.LABEL"].split("/"))))
        pin_index = layout.find_layer(db.LayerInfo(*map(int, layer_map[f"{layer}.PIN"].split("/"))))
        if label_index is None or pin_index is None:
            raise CheckError(f"no label or pin shapes of {layer} in the GDS")
        pins = db.Region(top.begin_shapes_rec(pin_index))
        for shape in top.shapes(label_index).each(db.Shapes.STexts):
            text = shape.text
            inside = pins.interacting(db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)))
            labels.setdefault(text.string, []).append((layer, text.x * layout.dbu, text.y * layout.dbu, not inside.is_empty()))
    wrong = []
    for port, _edge, layer, x, y in rows:
        found = [label for label in labels.get(port, []) if label[0] == layer and label[3]]
        if not found or all(abs(lx - float(x)) > 0.001 or abs(ly - float(y)) > 0.001 for _, lx, ly, _ in found):
            wrong.append(port)
    if wrong:
        raise CheckError(f"{len(wrong)} ports without a label on their pin at the pin order's place: {', '.join(wrong[:5])}")

    others = sum(count for name, count in placed.items() if name not in netlist_masters)
    return (f"top cell {design} of {box.width():.3f} by {box.height():.3f} um as the die, "
            f"{sum(netlist_masters.values())} netlist cells of {len(netlist_masters)} masters placed as in the netlist, "
            f"{netlist_masters.get(macro, 0)} {macro} empty, {len(rows)} pin labels as the pin order, "
            f"{others} fill, tap and via instances besides")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/hexham_hae")
    parser.add_argument("--output", help="default: BUILD/check_views.txt")
    args = parser.parse_args()
    build = args.build
    output = args.output or os.path.join(build, "check_views.txt")
    logs = os.path.join(build, "logs")
    work = os.path.join(build, "check_views")
    os.makedirs(logs, exist_ok=True)
    shutil.rmtree(work, ignore_errors=True)
    design = setting("design")
    ports_file = os.path.join(work, "ports.txt")

    views = f"{build}/views/{design}"
    checks = [("abstract", f"{views}.lef, {views}.v, {build}/{design}.pins.csv", "scripts/check_views_abstract.tcl", {})]
    checks += [(f"liberty_{corner}", f"{views}_{corner}.lib", "scripts/check_views_liberty.tcl", {"FLOW_CORNER": corner})
               for corner in CORNERS]
    checks += [(f"parasitics_{corner}", f"{views}_{corner}.spef", "scripts/check_views_parasitics.tcl",
                 {"FLOW_CORNER": corner}) for corner in CORNERS]
    checks += [(f"constraints_{mode}", f"{views}_{mode}.sdc", "scripts/check_views_constraints.tcl",
                {"FLOW_MODE": mode}) for mode in MODES]
    checks += [("layout", f"{build}/final.gds", None, None)]

    rows = []
    for key, files, script, environment in checks:
        try:
            if script is None:
                figure = check_layout(build, design)
            else:
                figure = run_session(key, script, environment, build, logs, ports_file)
            rows.append((key, "pass", files, figure))
        except (OSError, ImportError, CheckError, ValueError, KeyError, RuntimeError) as error:
            rows.append((key, "FAIL", files, f"could not read back: {error}"))
        print(f"check views: {rows[-1][0]} {rows[-1][1]}: {rows[-1][3]}", flush=True)

    failed = [key for key, verdict, _files, _figure in rows if verdict != "pass"]
    with open(output, "w") as report:
        report.write(f"Hand-off views of {design} read back\n\n")
        report.write("The abstract and the netlist are linked with the kit's cells by the router, each Liberty is linked "
                     "as one instance on the abstract,\neach SPEF and SDC is read onto the netlist, and the GDS is read by "
                     "KLayout. Any warning or error of a read fails it,\nexcept a Liberty warning on scan ports alone.\n\n")
        for key, verdict, files, figure in rows:
            report.write(f"{key:<17} {verdict:<5} {files}\n{'':<23} {figure}\n")
        report.write("\n")
        report.write(f"check_views FAIL: {' '.join(failed)}\n" if failed else f"check_views pass: {len(rows)} reads\n")
    print(open(output).read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
