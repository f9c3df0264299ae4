#!/usr/bin/env python3
"""Floorplan and scan targets, held against the flow's settings and the floorplan and placed DEF files."""
import argparse
import collections
import os
import re
import sys

TOLERANCE_DIE = 0.001  # um
TOLERANCE_ASPECT = 0.002
TOLERANCE_POSITION = 0.06  # um; one site
TOLERANCE_BACK_TO_BACK = 0.1  # um; the obstruction gap of 0.036 um, rounded up to the site
WEST = ("s_vrow_", "s_vinc_", "s_hlist_")
EAST = ("m_vout_",)
SOUTH = ("clk", "rst_n", "lite_phase", "s_axil_", "scan_")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
# the repair also buffers data with the clock inverters (CKINVDC)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(S?DFF|SDF)")
PLAIN_FLOP = re.compile(r"^DFF")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

failures = []


def rule(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip().strip("{}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                sizes.setdefault(macro + ":class", " ".join(words[1:]).rstrip(" ;"))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the rules need."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special = collections.defaultdict(list)
        self.rows = []
        section = None
        statement = ""
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    self.die = numbers
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    self.rows.append((float(words[3]), float(words[4])))
                for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    if re.match(rf"^{name} \d+", stripped):
                        section = name
                    elif stripped == f"END {name}":
                        section = None
                if section is None or re.match(r"^[A-Z]+ \d+ ;$", stripped):
                    continue
                statement += " " + stripped
                if stripped.endswith(";") and not (section in ("PINS", "SPECIALNETS", "NETS") and not self._complete(statement)):
                    self._parse(section, statement.strip())
                    statement = ""
        self.die = [value / self.dbu for value in self.die]

    @staticmethod
    def _complete(statement):
        return statement.rstrip().endswith(";")

    def _parse(self, section, statement):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                match = re.match(r"- (\S+) (\S+)", statement)
                self.components[unescape(match.group(1))] = (match.group(2), None, None, None)
        elif section == "PINS":
            name = re.match(r"- (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        elif section == "BLOCKAGES":
            match = re.match(r"- (LAYER (\S+)|PLACEMENT).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                kind = match.group(2) or "PLACEMENT"
                box = tuple(int(v) / self.dbu for v in match.groups()[2:])
                self.blockages.append((kind, box))
        elif section == "SPECIALNETS":
            name = re.match(r"- (\S+)", statement).group(1)
            for layer, width, coords in re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+) (\d+) [^(]*((?:\( [-\d* ]+\) ?)+)", statement):
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", coords)
                self.special[name].append((layer, int(width) / self.dbu, points))
        elif section == "NETS":
            name = re.match(r"- (\S+)", statement).group(1)
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in connections]


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_floorplan(design, settings, sizes):
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    margin_x = float(settings["core_margin_y"]) * float(settings["aspect_ratio"])
    margin_y = float(settings["core_margin_y"])
    core = (margin_x, margin_y, die_width - margin_x, die_height - margin_y)
    cell_area = macro_area = 0.0
    for name, (master, *_rest) in design.components.items():
        width, height = sizes[master]
        kind = sizes.get(master + ":class", "")
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif "WELLTAP" not in kind and "ENDCAP" not in kind:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"info  starting utilization {utilization:.2f}% (cells {cell_area:.1f} + macros {macro_area:.1f} um2 over "
          f"core {core_area:.1f} um2)")
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    rule(abs(die_width - frozen[0]) <= TOLERANCE_DIE and abs(die_height - frozen[1]) <= TOLERANCE_DIE,
         f"die {die_width:.3f} x {die_height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
    aspect = die_width / die_height
    rule(abs(aspect - float(settings["aspect_ratio"])) <= TOLERANCE_ASPECT,
         f"die aspect {aspect:.4f}:1")
    return core


def check_placed(design, settings, sizes, core, spare_prefix=None):
    die_width, die_height = design.die[2], design.die[3]

    # keep-out
    center_x, center_y = [float(v) for v in settings["keepout_center"].split()]
    size = float(settings["keepout_size"])
    expected = (center_x * die_width - size / 2, center_y * die_height - size / 2,
                center_x * die_width + size / 2, center_y * die_height + size / 2)
    for kind in ["PLACEMENT"] + settings["keepout_layers"].split():
        found = [box for blockage, box in design.blockages if blockage == kind and
                 all(abs(a - b) <= 0.002 for a, b in zip(box, expected))]
        rule(bool(found), f"keep-out {kind.lower()} blockage at ({expected[0]:.3f}, {expected[1]:.3f}) "
                          f"({expected[2]:.3f}, {expected[3]:.3f})")
    inside = [name for name, component in design.components.items()
              if component[1] is not None and overlaps(box_of(component, sizes), expected)]
    rule(not inside, f"no cell or macro in the keep-out ({len(inside)} found{', such as ' + inside[0] if inside else ''})")

    # pins
    wrong = []
    for name, (layer, x, y) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(WEST):
            ok = x <= 0.1 and layer in ("M4", "M6")
        elif name.startswith(EAST):
            ok = x >= die_width - 0.1 and layer in ("M4", "M6")
        elif name.startswith(SOUTH):
            ok = y <= 0.1 and layer in ("M5", "M7")
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} on {layer} at ({x:.3f}, {y:.3f})")
    rule(not wrong and len(design.pins) > 2,
         f"{len(design.pins) - 2} pins on their edges and layers ({len(wrong)} wrong{', such as ' + wrong[0] if wrong else ''})")

    # macros
    pattern = re.compile(settings["bank_pattern"])
    banks = collections.defaultdict(list)
    for name, component in design.components.items():
        if sizes.get(component[0] + ":class", "").startswith("BLOCK"):
            match = pattern.search(name)
            if not match:
                rule(False, f"macro {name} belongs to no bank")
                continue
            banks[(match.group(1), int(match.group(2)))].append(box_of(component, sizes) + (ORIENT[component[3]], name))
    rule(sorted(banks) == [(kind, lane) for kind in ("edge", "vertex") for lane in range(4)] and
         all(len(pair) == 2 for pair in banks.values()), "sixteen macros in eight banks of two")
    channels = []
    for (kind, lane), pair in sorted(banks.items()):
        left, right = sorted(pair)
        north = lane in (0, 1)
        row_ok = all(abs(box[3] - core[3]) < 0.27 if north else abs(box[1] - core[1]) < 0.001 for box in pair)
        half_ok = all(box[2] <= die_width / 2 if kind == "edge" else box[0] >= die_width / 2 for box in pair)
        rule(left[4] == "MY" and right[4] == "R0" and row_ok and half_ok,
             f"{kind} bank {lane}: {left[4]} at {left[0]:.3f}, {right[4]} at {right[0]:.3f}, "
             f"{'north' if north else 'south'} row, {'west' if kind == 'edge' else 'east'} half")
        channels.append(right[0] - left[2])
    if channels:
        rule(max(channels) - min(channels) <= TOLERANCE_POSITION,
             f"bank channels {min(channels):.3f} to {max(channels):.3f} um wide")
    for kind, lanes in (("edge", (0, 1)), ("edge", (2, 3)), ("vertex", (0, 1)), ("vertex", (2, 3))):
        if all((kind, lane) in banks for lane in lanes):
            first = max(banks[(kind, lanes[0])])
            second = min(banks[(kind, lanes[1])])
            rule(0 <= second[0] - first[2] <= TOLERANCE_BACK_TO_BACK,
                 f"{kind} banks {lanes[0]} and {lanes[1]} back to back ({second[0] - first[2]:.3f} um apart)")
    outer = [box for pair in banks.values() for box in pair]
    if outer:
        rule(abs(min(box[0] for box in outer) - core[0]) < 0.001 and
             abs(max(box[2] for box in outer) - core[2]) <= TOLERANCE_POSITION,
             "macro rows flush with the west and east core edges")

    # chains
    check_chains(design, int(settings["scan_chains"]), spare_prefix)

    # layers
    signal_low, signal_high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    rule(all(1 <= int(layer[1:]) <= 7 for layer in (signal_low, signal_high, clock_low, clock_high)),
         f"signal routing on {settings['signal_layers']}, clocks on {settings['clock_layers']}, within M1 to M7")
    for net in ("VDD", "VSS"):
        layers = {wire[0] for wire in design.special.get(net, [])}
        straps = [wire for wire in design.special.get(net, []) if wire[0] in ("M8", "M9")]
        spans = {"M8": 0.0, "M9": 0.0}
        for layer, _width, points in straps:
            coords = [(float(x), float(y)) for x, y in points if "*" not in (x, y)]
            if len(coords) == 2:
                index = 0 if layer == "M8" else 1
                spans[layer] = max(spans[layer], abs(coords[1][index] - coords[0][index]) / design.dbu)
        rule(spans["M8"] >= 0.95 * (core[2] - core[0]) and spans["M9"] >= 0.95 * (core[3] - core[1]) and
             not any(int(layer[1:]) > 9 for layer in layers),
             f"{net} straps across the core on M8 ({spans['M8']:.1f} um) and M9 ({spans['M9']:.1f} um)")


def check_chains(design, count, spare_prefix=None):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    loads[net].append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(inst, ("",))[0]
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component[0])}
    scan_enable = design.nets.get("scan_en") is not None

    def follow(net, seen):
        """Scan inputs, and/or scan_out gates, reached from a net through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design.components.get(inst, ("",))[0]
            if pin == "SI" and inst in scan_flops:
                found.append((inst, "SI"))
            elif PASS_THROUGH.match(master) and inst not in seen:
                seen.add(inst)
                out = net_of.get((inst, "Y"))
                if out:
                    found += follow(out, seen)
            elif master.startswith("AND2") and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and any(item[0] == "PIN" for item in follow(out, set())):
                    found.append((inst, "A"))
        return found

    def from_scan_enable(net):
        while net in drivers:
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin == "scan_en"
            if not PASS_THROUGH.match(design.components[inst][0]):
                return False
            net = net_of.get((inst, "A"))
        return False

    lengths = []
    stitched = set()
    problems = []
    for chain in range(count):
        net = next((n for n, d in drivers.items() if d == ("PIN", f"scan_in[{chain}]")), None)
        if net is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        length = 0
        seen = set()
        while True:
            found = [item for item in follow(net, seen) if item[1] in ("SI", "A")]
            if len(found) != 1:
                problems.append(f"chain {chain} forks or ends after {length} flops")
                break
            inst, pin = found[0]
            if pin == "A":
                out = net_of.get((inst, "Y"))
                ends = follow(out, set()) if out else []
                if ("PIN", f"scan_out[{chain}]") not in ends or not from_scan_enable(net_of.get((inst, "B"))):
                    problems.append(f"chain {chain} does not leave through an AND with scan_en to scan_out[{chain}]")
                break
            if inst in stitched:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            stitched.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
    rule(not problems, f"{count} chains from scan_in to scan_out ({len(problems)} faults"
                       f"{', such as ' + problems[0] if problems else ''})")
    rule(len(stitched) == len(scan_flops) and scan_flops,
         f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")
    rule(bool(lengths) and max(lengths) - min(lengths) <= 1,
         f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    rule(scan_enable, "scan_en is a net")

    # spare flops are kept for later metal-only changes, so they are of a kind without scan and on no chain;
    # every other flop is a scan flop
    plain = sorted(name for name, component in design.components.items()
                   if PLAIN_FLOP.match(component[0]) and not (spare_prefix and name.startswith(spare_prefix)))
    spares = [name for name, component in design.components.items()
              if spare_prefix and name.startswith(spare_prefix) and FLOP.match(component[0])]
    rule(not plain, f"{len(plain)} flops without scan outside the spare cells"
                    f"{' (' + spare_prefix + '*)' if spare_prefix else ''}{', such as ' + plain[0] if plain else ''}")
    if spare_prefix:
        scan_spares = [name for name in spares if name in scan_flops or name in stitched]
        rule(spares and not scan_spares, f"{len(spares)} spare flops ({spare_prefix}*), {len(scan_spares)} of a scan kind "
                                         f"or on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/hexham_hae")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="default: BUILD/2_floorplan.def")
    parser.add_argument("--placed", help="default: BUILD/3_place.def")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, whose flops stay off the chains")
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(args.build, "2_floorplan.def")
    placed = args.placed or os.path.join(args.build, "3_place.def")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "fakeregfile_128x64.lef"))
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(lefs)
        core = check_floorplan(Def(floorplan), settings, sizes)
        check_placed(Def(placed), settings, sizes, core, args.spare_prefix)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        rule(False, f"check could not run: {error!r}")
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
