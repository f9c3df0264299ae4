#!/usr/bin/env python3
"""Area of a netlist by unit and kind, the area that layout added, and the power of the routed design by unit.

Every register belongs to the unit that its name gives (the hierarchy of the microarchitecture notes, see
UNIT_RULES). A logic cell belongs to the units of the registers, macros and output ports that it drives
through logic alone; a cell that drives several units is shared among them evenly. A cell driving no
register or port is given to the units that drive it.

Kinds, by cell:
  registers      flops (scan flops included)
  clock gates    integrated clock gates
  hold/select    the cell that drives a register's D pin, through buffers and inverters only, unless it is an
                 arithmetic cell: the write multiplexer in which a register holds its value or picks its source
  arithmetic     full and half adders, majority, XOR and XNOR cells
  other          all other logic, buffers and inverters; in the lanes' adders, whose registers are the adders'
                 pipeline, all logic counts as arithmetic

The placed netlist is compared with the synthesized one by instance name: scan is the area that swapping a
flop for its scan twin added, resizing that of any other change of master, and buffering the cells that
layout added (repair, hold and clock-tree buffers, port buffers, ties), less the cells it removed.

Power is read from the sign-off's per-instance power table; the clock network is the clock-tree buffers and
the clock gates, and each register's own clock pin power stays with its unit.
"""
import argparse
import collections
import gzip
import os
import re
import sys

LEF_FILES = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeregfile")
REPEATER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp|TIE)")

# register name -> unit; the first rule that matches stands
UNIT_RULES = [
    (r"^u_intake\.(s1_bcast_row|g_row\[)", "intake row pool"),
    (r"^u_intake\.", "intake"),
    (r"^u_issue\.(s2_bcast_(row|zero)|g_slot\[\d+\]\.g_data\[)", "issue row pool"),
    (r"^u_issue\.", "issue"),
    (r"^g_(edge|vertex)\[(\d)\]\.u_lane\.u_queue\.", r"\1 lane \2 queue"),
    (r"^g_(edge|vertex)\[(\d)\]\.u_lane\.u_pipe\.g_adder", r"\1 lane \2 adders"),
    (r"^g_(edge|vertex)\[(\d)\]\.u_lane\.u_pipe\.", r"\1 lane \2 pipe"),
    (r"^g_(edge)\[(\d)\]\.u_lane\.count", r"\1 lane \2 counts"),
    (r"^g_(edge|vertex)\[(\d)\]\.u_lane\.", r"\1 lane \2 control"),
    (r"^u_drain\.(row_buffer|g_set\[)", "drain row buffer"),
    (r"^u_drain\.", "drain"),
    (r"^(u_regs|u_tile_control|u_core_reset|lite_phase)", "registers"),
]


class SplitError(Exception):
    pass


def read_lefs(folder):
    """{master: (area, {pin: direction})} from the kit's LEF files."""
    masters = {}
    for name in LEF_FILES:
        macro = pin = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = [0.0, {}]
                elif macro and words[0] == "SIZE" and pin is None:
                    masters[macro][0] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise SplitError(f"no cells read from {folder}")
    return masters


STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = ("module", "input", "output", "wire", "inout", "endmodule", "assign", "supply0", "supply1")


def read_netlist(path, masters):
    """[(instance, master, {pin: net})] of the top module; assigns are joined into nets."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        body = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text.read()), flags=re.DOTALL)
    instances = []
    aliases = {}
    for statement in body.split(";"):
        stripped = statement.strip()
        if stripped.startswith("endmodule"):
            stripped = stripped[len("endmodule"):].strip()
        if not stripped:
            continue
        first = stripped.split(None, 1)[0]
        if first in KEYWORDS:
            if first == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*$", stripped, re.DOTALL)
                if not match:
                    raise SplitError(f"{path}: unparsed assign {stripped[:80]!r}")
                aliases[match.group(1).lstrip("\\").strip()] = match.group(2).lstrip("\\").strip()
            continue
        match = STATEMENT.match(stripped)
        if not match:
            raise SplitError(f"{path}: unparsed statement {stripped[:80]!r}")
        master = match.group(1)
        if master not in masters:
            raise SplitError(f"{path}: master {master} is in no LEF file")
        pins = {}
        for pin, value in CONNECTION.findall(match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                # a bus of a macro: one entry a bit, most significant first
                bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    if bit and not re.match(r"^\d+'[bh]", bit):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin] = value.lstrip("\\").strip()
        instances.append((match.group(2).lstrip("\\").strip(), master, pins))
    if not instances:
        raise SplitError(f"{path}: no instances")

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    for _name, _master, pins in instances:
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return instances


def unit_of(name, rules):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return match.expand(unit)
    return None


def attribute(instances, masters):
    """{instance: {unit: share}} and {instance: kind}."""
    drivers = {}
    loads = collections.defaultdict(list)
    kinds = {}
    own = {}
    for name, master, pins in instances:
        if SEQUENTIAL.match(master):
            kinds[name] = "registers"
            unit = unit_of(name, UNIT_RULES)
            if unit is None:
                raise SplitError(f"register {name} matches no unit")
            own[name] = unit
        elif CLOCK_GATE.match(master):
            kinds[name] = "clock gates"
        elif MACRO.match(master):
            kinds[name] = "macros"
            own[name] = unit_of(name, UNIT_RULES) or "memories"
        elif PHYSICAL.match(master):
            kinds[name] = "physical"
        elif ARITHMETIC.match(master):
            kinds[name] = "arithmetic"
        else:
            kinds[name] = "other"
        directions = masters[master][1]
        for pin, net in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SplitError(f"{name}: pin {pin} of {master} is in no LEF file")
            if direction == "OUTPUT":
                drivers[net] = name
            elif direction == "INPUT":
                loads[net].append((name, pin))
    by_name = {name: (master, pins) for name, master, pins in instances}

    # the driver of each register's D pin, through repeaters, is its hold and select cell
    for name, master, pins in instances:
        if kinds[name] != "registers":
            continue
        net = pins.get("D")
        walked = set()
        while net in drivers and net not in walked:
            walked.add(net)
            driver = drivers[net]
            driver_master = by_name[driver][0]
            if kinds[driver] not in ("other",):
                break
            if REPEATER.match(driver_master):
                inputs = [n for p, n in by_name[driver][1].items()
                          if masters[driver_master][1].get(p) == "INPUT"]
                net = inputs[0] if inputs else None
                continue
            kinds[driver] = "hold/select"
            break

    # units reached forward: in reverse topological order of the logic, by iteration to a fixed point
    logic = [name for name, _m, _p in instances if kinds[name] in ("other", "hold/select", "arithmetic", "clock gates")]
    forward = {name: set() for name in logic}
    outputs = {}
    for name in logic:
        master, pins = by_name[name]
        outputs[name] = [net for pin, net in pins.items() if masters[master][1].get(pin) == "OUTPUT"]
    order = topological(logic, outputs, loads, kinds)
    for name in reversed(order):
        reached = forward[name]
        for net in outputs[name]:
            for load, _pin in loads.get(net, ()):
                if load in own:
                    reached.add(own[load])
                elif load in forward:
                    reached |= forward[load]
    backward = {}
    for name in order:
        master, pins = by_name[name]
        reached = set()
        for pin, net in pins.items():
            if masters[master][1].get(pin) != "INPUT":
                continue
            driver = drivers.get(net)
            if driver in own:
                reached.add(own[driver])
            elif driver in backward:
                reached |= backward[driver]
        backward[name] = reached
    shares = {}
    for name, _master, _pins in instances:
        if name in own:
            shares[name] = {own[name]: 1.0}
            continue
        if kinds[name] == "physical":
            continue
        units = forward.get(name) or backward.get(name) or {"ports only"}
        shares[name] = {unit: 1.0 / len(units) for unit in units}
    return shares, kinds


def topological(logic, outputs, loads, kinds):
    """Logic cells, each after all the logic cells that drive it."""
    in_logic = set(logic)
    indegree = {name: 0 for name in logic}
    for name in logic:
        for net in outputs[name]:
            for load, _pin in loads.get(net, ()):
                if load in in_logic:
                    indegree[load] += 1
    ready = [name for name in logic if indegree[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for net in outputs[name]:
            for load, _pin in loads.get(net, ()):
                if load in in_logic:
                    indegree[load] -= 1
                    if indegree[load] == 0:
                        ready.append(load)
    if len(order) != len(logic):
        raise SplitError(f"combinational loop: {len(logic) - len(order)} logic cells are on or behind one")
    return order


def clock_network(instances, masters, root="clk"):
    """The repeaters and clock gates that the clock port reaches through repeaters and clock gates alone."""
    loads = collections.defaultdict(list)
    for name, master, pins in instances:
        for pin, net in pins.items():
            if masters[master][1].get(pin) == "INPUT":
                loads[net].append((name, master, pins))
    found = set()
    nets = [root]
    while nets:
        net = nets.pop()
        for name, master, pins in loads.get(net, ()):
            if name in found or not (REPEATER.match(master) or CLOCK_GATE.match(master)):
                continue
            found.add(name)
            nets.extend(n for p, n in pins.items() if masters[master][1].get(p) == "OUTPUT")
    if not found:
        raise SplitError(f"no clock buffer or gate behind the port {root}")
    return found


def unit_sort_key(unit):
    rank = ["intake row pool", "intake", "edge lane", "issue row pool", "issue", "vertex lane",
            "drain row buffer", "drain", "registers", "clock network", "memories", "ports only"]
    for index, prefix in enumerate(rank):
        if unit.startswith(prefix):
            return (index, unit)
    return (len(rank), unit)


def area_table(instances, masters, shares, kinds):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master, _pins in instances:
        if name not in shares:
            continue
        kind = kinds[name]
        for unit, share in shares[name].items():
            counted = "arithmetic" if kind == "other" and unit.endswith("adders") else kind
            table[unit if kind != "clock gates" else "clock network"][counted] += share * masters[master][0]
    return table


def placed_added(synth, placed, masters, placed_shares, clock):
    """{unit: {kind: area}} that layout added: scan, resizing and buffering."""
    before = {name: master for name, master, _pins in synth}
    after = {name: master for name, master, _pins in placed}
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master in after.items():
        if PHYSICAL.match(master) and not master.startswith("TIE"):
            continue
        shares = placed_shares.get(name, {"ports only": 1.0})
        if name in clock:
            shares = {"clock network": 1.0}
        if name in before:
            old = before[name]
            if old == master:
                continue
            delta = masters[master][0] - masters[old][0]
            kind = "scan" if SEQUENTIAL.match(old) and master.startswith("SDF") else "resizing"
        else:
            delta = masters[master][0]
            kind = "buffering"
        for unit, share in shares.items():
            table[unit][kind] += share * delta
    for name, master in before.items():
        if name not in after:
            table["removed by layout"]["buffering"] -= masters[master][0]
    return table


def read_power(path):
    """{instance: total power in mW} from the sign-off's per-instance table."""
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        names = [column.lower() for column in header]
        try:
            name_column = next(i for i, c in enumerate(names) if c in ("instance", "name", "inst"))
            total_column = next(i for i, c in enumerate(names) if c.startswith("total"))
        except StopIteration:
            raise SplitError(f"{path}: no instance or total column in {header}")
        scale = 1e3 if names[total_column].endswith("_w") or names[total_column] == "total" else 1.0
        if "mw" in names[total_column]:
            scale = 1.0
        elif "uw" in names[total_column]:
            scale = 1e-3
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            power[fields[name_column].lstrip("\\")] = float(fields[total_column]) * scale
    if not power:
        raise SplitError(f"{path}: no instances")
    return power


def power_table(placed, power, shares, kinds, clock):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    for name, master, _pins in placed:
        if name not in power:
            if not PHYSICAL.match(master):
                missing += 1
            continue
        kind = kinds.get(name, "other")
        if name in clock:
            table["clock network"]["clock network"] += power[name]
            continue
        for unit, share in shares.get(name, {"ports only": 1.0}).items():
            table[unit][kind] += share * power[name]
    return table, missing


def write_table(out, title, table, columns, unit_label, digits):
    units = sorted(table, key=unit_sort_key)
    widths = [max(len(unit_label), max((len(u) for u in units), default=0))] + \
             [max(len(c), 10) for c in columns] + [10]
    rule = " ".join("=" * w for w in widths)
    out.write(f"{title}\n\n{rule}\n")
    out.write(" ".join(f"{h:<{w}}" for h, w in zip([unit_label] + columns + ["total"], widths)) + "\n")
    out.write(rule + "\n")
    totals = collections.defaultdict(float)
    for unit in units:
        row = [table[unit].get(column, 0.0) for column in columns]
        for column, value in zip(columns, row):
            totals[column] += value
        out.write(" ".join([f"{unit:<{widths[0]}}"] + [f"{v:>{w},.{digits}f}" for v, w in zip(row + [sum(row)], widths[1:])]) + "\n")
    row = [totals[column] for column in columns]
    out.write(" ".join([f"{'total':<{widths[0]}}"] + [f"{v:>{w},.{digits}f}" for v, w in zip(row + [sum(row)], widths[1:])]) + "\n")
    out.write(rule + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--placed", help="netlist of the routed database")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv of that database")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that the sign-off adds to each macro beyond its table entry (power.macro_mw)")
    parser.add_argument("--output", help="default: standard output")
    args = parser.parse_args()
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    out = open(args.output, "w") if args.output else sys.stdout
    try:
        masters = read_lefs(lef_folder)
        synth = read_netlist(args.synth, masters)
        shares, kinds = attribute(synth, masters)
        kinds_order = ["registers", "hold/select", "arithmetic", "other", "clock gates", "macros"]
        out.write(f"Area of {args.synth} by unit and kind, in um2 (generated by scripts/area_power_split.py)\n\n")
        write_table(out, "Synthesized area", area_table(synth, masters, shares, kinds), kinds_order, "unit", 1)
        if args.placed:
            placed = read_netlist(args.placed, masters)
            placed_shares, placed_kinds = attribute(placed, masters)
            clock = clock_network(placed, masters)
            added = placed_added(synth, placed, masters, placed_shares, clock)
            write_table(out, f"Area added by layout in {args.placed}", added, ["scan", "buffering", "resizing"], "unit", 1)
            if args.power:
                power = read_power(args.power)
                table, missing = power_table(placed, power, placed_shares, placed_kinds, clock)
                for name, master, _pins in placed:
                    if MACRO.match(master):
                        for unit, share in placed_shares[name].items():
                            table[unit]["macros"] += share * args.macro_mw
                if missing:
                    raise SplitError(f"{args.power}: {missing} cells of {args.placed} have no power")
                write_table(out, f"Power of {args.placed} from {args.power}, in mW", table,
                            kinds_order + ["clock network"], "unit", 3)
    except (OSError, SplitError, ValueError) as error:
        out.write(f"area_power_split FAIL: {error}\n")
        if out is not sys.stdout:
            print(f"area_power_split FAIL: {error}", file=sys.stderr)
        return 1
    finally:
        if out is not sys.stdout:
            out.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
