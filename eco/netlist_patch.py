#!/usr/bin/env python3
"""Functional patch of a routed netlist: the cones of the registers that a resynthesised netlist adds or changes,
written as database edits."""
import argparse
import collections
import math
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$|^MAJI?$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
FLOP_TWIN = (re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$"), r"SDFHx\1_ASAP7_75t_\2")


def family(cell):
    return re.sub(r"x(p\d+|\d+(p\d+)?f?)$", "", cell.split("_ASAP7")[0])


def read_lef_pins(paths):
    """Output pins and input pins of every cell, in file order."""
    outputs, inputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs[macro], inputs[macro] = [], []
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].append(pin)
            elif words[:1] == ["USE"] and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                inputs[macro] = [p for p in inputs[macro] if p != pin]
                outputs[macro] = [p for p in outputs[macro] if p != pin]
    return outputs, inputs


class Netlist:
    """A flat gate-level module: instances with pin-to-net maps, and port bits. A name written escaped in the
    Verilog keeps a flag, since the database escapes its brackets."""

    TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\[\d+:\d+\])|(\S)")

    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.escaped = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = []
        for match in self.TOKEN.finditer(text):
            escaped, plain, width, other = match.groups()
            if escaped is not None:
                self.escaped.add(escaped)
                tokens.append(escaped)
            else:
                tokens.append(plain or width or other)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "module":
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif word in ("input", "output", "wire", "inout"):
                direction = word
                index += 1
                bits = None
                if tokens[index].startswith("[") and ":" in tokens[index]:
                    high, low = map(int, tokens[index][1:-1].split(":"))
                    bits = range(min(high, low), max(high, low) + 1)
                    index += 1
                while tokens[index] != ";":
                    name = tokens[index]
                    if name != "," and direction != "wire":
                        for bit in (bits if bits is not None else [None]):
                            self.ports[name if bit is None else f"{name}[{bit}]"] = direction
                    index += 1
                index += 1
            elif word == "endmodule":
                index += 1
            else:
                cell, name = word, tokens[index + 1]
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        if tokens[index + 3] == ")":
                            index += 4
                        elif tokens[index + 3] == "{":
                            # a bus pin, most significant bit first
                            index += 4
                            bits = []
                            while tokens[index] != "}":
                                if tokens[index] != ",":
                                    bits.append(tokens[index])
                                index += 1
                            for position, net in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                            index += 2
                        else:
                            pins[pin] = tokens[index + 3]
                            index += 5
                    else:
                        index += 1
                index += 2
                self.insts[name] = (cell, pins)

    def db_name(self, name):
        return name.replace("[", "\\[").replace("]", "\\]") if name in self.escaped else name


class Keys:
    """Structural keys of nets, shared by both netlists, so that equal keys mean equal logic. Buffers pass the
    key through, two inverters cancel, sizes and flavours are ignored, and symmetric inputs are sorted."""

    def __init__(self, outputs, inputs):
        self.outputs = outputs
        self.inputs = inputs
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def normal_inputs(self, cell, child):
        kind = family(cell)
        pins = self.inputs[cell]
        if SYMMETRIC.match(kind):
            return tuple(sorted(child[p] for p in pins))
        if AND_OR.match(kind):
            groups = collections.defaultdict(list)
            for pin in pins:
                groups[re.sub(r"\d+$", "", pin)].append(child[pin])
            return tuple(sorted((len(g), tuple(sorted(g))) for g in groups.values()))
        return tuple((p, child[p]) for p in pins)

    def of_netlist(self, netlist):
        driver = {}
        for name, (cell, pins) in netlist.insts.items():
            for pin in self.outputs.get(cell, []):
                if pin in pins:
                    driver[pins[pin]] = (name, pin)
        key = {}
        inverse_of = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                key[port] = self.intern(("port", port))

        def leaf(net):
            name, pin = driver[net]
            cell = netlist.insts[name][0]
            if SEQUENTIAL.match(cell):
                return self.intern(("register", name, pin))
            if family(cell) == "TIELO":
                return self.intern(("constant", 0))
            if family(cell) == "TIEHI":
                return self.intern(("constant", 1))
            return None

        for start in list(driver):
            if start in key:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in key:
                    stack.pop()
                    continue
                if net not in driver:
                    key[net] = self.intern(("undriven", net))
                    stack.pop()
                    continue
                fixed = leaf(net)
                if fixed is not None:
                    key[net] = fixed
                    stack.pop()
                    continue
                name, pin = driver[net]
                cell, pins = netlist.insts[name]
                missing = [pins[p] for p in self.inputs[cell] if p in pins and pins[p] not in key]
                if missing:
                    if len(stack) > 100000:
                        sys.exit(f"netlist_patch: combinational loop at {net}")
                    stack.extend(missing)
                    continue
                stack.pop()
                child = {p: key[pins[p]] if p in pins else self.intern(("open",)) for p in self.inputs[cell]}
                kind = family(cell)
                if BUFFER.match(kind):
                    key[net] = child[self.inputs[cell][0]]
                elif INVERTER.match(kind):
                    inner = child[self.inputs[cell][0]]
                    if inner in inverse_of:
                        key[net] = inverse_of[inner]
                    else:
                        key[net] = self.intern(("INV", inner))
                        inverse_of[key[net]] = inner
                else:
                    key[net] = self.intern((kind, pin, self.normal_inputs(cell, child)))
        return key, driver


def read_def_places(path):
    places = {}
    dbu = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the routed database")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="list of the registers whose next state changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--link-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="database edits, for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    outputs, inputs = read_lef_pins(args.lef)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    for netlist in (base, patched):
        for name, (cell, _) in netlist.insts.items():
            if cell not in outputs:
                sys.exit(f"netlist_patch: no LEF for {cell} of {name}")
    keys = Keys(outputs, inputs)
    base_key, base_driver = keys.of_netlist(base)
    patched_key, patched_driver = keys.of_netlist(patched)
    places = read_def_places(args.base_def)

    base_loads = collections.defaultdict(list)
    for name, (cell, pins) in base.insts.items():
        for pin in inputs[cell]:
            if pin in pins:
                base_loads[pins[pin]].append((name, pin))
    nets_of_key = collections.defaultdict(list)
    for net, key in base_key.items():
        nets_of_key[key].append(net)

    # registers that the patch adds, and those whose next state changed
    def registers(netlist):
        return {name for name, (cell, _) in netlist.insts.items() if SEQUENTIAL.match(cell)}

    base_registers = registers(base)
    patched_registers = registers(patched)
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)
    if removed:
        sys.exit(f"netlist_patch: the patch removes registers, such as {removed[0]}")
    # registers whose next state the change alters are named by hand, since synthesis and the layout's repairs
    # restructure the rest of the logic too; equivalence then proves the patched netlist whole
    by_rtl_name = {re.sub(r"\$_DFF\w*_$", "", name): name for name in patched_registers}
    changed = []
    for line in open(args.changed):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line not in by_rtl_name or by_rtl_name[line] not in base_registers:
            sys.exit(f"netlist_patch: {line} is not a register of both netlists")
        if family(patched.insts[by_rtl_name[line]][0]) != "DFFHQN":
            sys.exit(f"netlist_patch: {line} is no plain flop")
        changed.append(by_rtl_name[line])

    # the cells to copy: every net of the new cones whose logic the routed netlist lacks
    copies = {}
    order = []

    def need(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if patched_key[current] in nets_of_key or current in copies:
                continue
            if current not in patched_driver:
                sys.exit(f"netlist_patch: {current} has no driver")
            name, pin = patched_driver[current]
            cell, pins = patched.insts[name]
            if SEQUENTIAL.match(cell) and name not in added:
                sys.exit(f"netlist_patch: {current} comes from register {name}, which the routed netlist lacks")
            copies[current] = name
            order.append(name)
            if not SEQUENTIAL.match(cell):
                stack.extend(pins[p] for p in inputs[cell] if p in pins)

    for name in added + changed:
        cell, pins = patched.insts[name]
        need(pins["D"])
    new_cells = list(dict.fromkeys(order))
    for name in added:
        if name not in new_cells:
            new_cells.append(name)

    def start_place(name):
        cell, pins = patched.insts[name]
        points = []
        for pin in inputs[cell]:
            net = pins.get(pin)
            if net is not None and net not in copies and pin != "CLK":
                driver = base_driver.get(nets_of_key[patched_key[net]][0], (None,))[0]
                if driver in places:
                    points.append(places[driver])
        return tuple(sum(c) / len(points) for c in zip(*points)) if points else (105.0, 84.0)

    # the old next-state gate of a changed register serves no other load, so where the new cone ends in a gate
    # of the same function it is rewired in place rather than left without loads
    reused = {}
    for register in changed:
        net = patched.insts[register][1]["D"]
        old_net = base.insts[register][1]["D"]
        if net not in copies or old_net not in base_driver:
            continue
        old_gate = base_driver[old_net][0]
        old_cell = base.insts[old_gate][0]
        if family(old_cell) == family(patched.insts[copies[net]][0]) and base_loads[old_net] == [(register, "D")]:
            reused[copies[net]] = (old_gate, old_net)

    # any other gate that the rewiring leaves without loads takes the place of the nearest copied gate of the same
    # function, so that no cell of the routed netlist is left dead or has to be removed
    def dead_cells():
        rewired = set()
        for register in changed:
            net = patched.insts[register][1]["D"]
            if not (net in copies and copies[net] in reused):
                rewired.add((base.insts[register][1]["D"], register, "D"))
        for old_gate, _ in reused.values():
            for pin in inputs[base.insts[old_gate][0]]:
                rewired.add((base.insts[old_gate][1][pin], old_gate, pin))
        dead = []
        for net in sorted({item[0] for item in rewired}):
            loads = [l for l in base_loads[net] if (net, l[0], l[1]) not in rewired]
            if not loads and net in base_driver and net not in base.ports:
                dead.append(base_driver[net][0])
        return dead

    taken = {gate for gate, _ in reused.values()}
    while True:
        dead = [gate for gate in dead_cells() if gate not in taken]
        matched = False
        for gate in dead:
            cell = base.insts[gate][0]
            candidates = [name for name in dict.fromkeys(order) if name not in reused
                          and not SEQUENTIAL.match(patched.insts[name][0])
                          and family(patched.insts[name][0]) == family(cell)]
            if not candidates or len(outputs[cell]) != 1:
                continue
            best = min(candidates, key=lambda name: math.dist(start_place(name), places[gate]))
            reused[best] = (gate, base.insts[gate][1][outputs[cell][0]])
            taken.add(gate)
            matched = True
        if not matched:
            break
    new_cells = [name for name in new_cells if name not in reused]

    # readable names: each new cell is named after the register that it serves
    served = {}
    for register in added + changed:
        stack = [patched.insts[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net in copies and copies[net] not in served:
                served[copies[net]] = register
                cell, pins = patched.insts[copies[net]]
                if not SEQUENTIAL.match(cell):
                    stack.extend(pins[p] for p in inputs[cell] if p in pins)
    counters = collections.Counter()
    new_name = {}
    for name in new_cells + list(reused):
        cell = patched.insts[name][0]
        if SEQUENTIAL.match(cell):
            new_name[name] = args.prefix + re.sub(r"\$_DFF\w*_$", "", name)
        else:
            register = re.sub(r"\$_DFF\w*_$", "", served.get(name, "logic"))
            counters[register] += 1
            new_name[name] = f"{args.prefix}{register}_g{counters[register]}"
    new_net = {}
    for net in copies:
        driver_name, pin = patched_driver[net]
        if driver_name in reused:
            continue
        new_net[net] = new_name[driver_name] + f"_{pin}"

    # places: each new cell starts at the mean of the routed cells that it meets, then of all its neighbours
    def base_place(net):
        name = base_driver.get(net, (None,))[0]
        return places.get(name) if name else None

    def chosen_base_net(key, near=None):
        nets = nets_of_key[key]
        if near is None or len(nets) == 1:
            return nets[0]
        return min(nets, key=lambda n: math.dist(base_place(n) or near, near) if base_place(n) else 1e9)

    patched_loads = collections.defaultdict(list)
    for name, (cell, pins) in patched.insts.items():
        for pin in inputs[cell]:
            if pin in pins:
                patched_loads[pins[pin]].append(name)
    neighbours = collections.defaultdict(list)
    anchors = collections.defaultdict(list)
    for name in new_cells:
        cell, pins = patched.insts[name]
        for pin in inputs[cell]:
            if pin == "CLK" or pin not in pins:
                continue
            net = pins[pin]
            if net in copies and copies[net] in reused:
                anchors[name].append(places[reused[copies[net]][0]])
            elif net in copies:
                neighbours[name].append(copies[net])
                neighbours[copies[net]].append(name)
            else:
                place = base_place(chosen_base_net(patched_key[net]))
                if place:
                    anchors[name].append(place)
    for register in changed:
        net = patched.insts[register][1]["D"]
        if net in copies:
            anchors[copies[net]].append(places[register])
    for name, (gate, _) in reused.items():
        cell, pins = patched.insts[name]
        for pin in inputs[cell]:
            if pins.get(pin) in copies:
                anchors[copies[pins[pin]]].append(places[gate])
        for pin in outputs[cell]:
            for load in patched_loads[pins[pin]] if pin in pins else []:
                if load in new_cells:
                    anchors[load].append(places[gate])
    centre = (105.0, 84.0)
    position = {name: places[gate] for name, (gate, _) in reused.items()}
    for name in new_cells:
        points = anchors[name]
        position[name] = tuple(sum(c) / len(points) for c in zip(*points)) if points else centre
    for _ in range(50):
        for name in new_cells:
            points = anchors[name] + [position[n] for n in neighbours[name]]
            if points:
                position[name] = tuple(sum(c) / len(points) for c in zip(*points))

    # scan: the new flops are shared out so that the chains stay within one flop of each other, each chain's
    # share going to the flops nearest to it, and each flop enters its chain before the nearest stage
    chains = collections.defaultdict(list)
    for line in open(args.chains):
        chain, flop = line.split()
        chains[int(chain)].append(flop.replace("\\", ""))
    total = sum(len(members) for members in chains.values()) + len(added)
    low = total // len(chains)
    least = {chain: max(0, low - len(members)) for chain, members in chains.items()}
    most = {chain: max(0, low + (1 if total % len(chains) else 0) - len(members)) for chain, members in chains.items()}
    nearest = {}
    for name in added:
        for chain, members in chains.items():
            options = [(math.dist(places[m], position[name]), index, m) for index, m in enumerate(members) if m in places]
            nearest[name, chain] = min(options)
    pairs = sorted((nearest[name, chain][0], name, chain) for name in added for chain in chains)
    assigned = {}
    taken_count = collections.Counter()
    for bound in (least, most):
        for distance, name, chain in pairs:
            if name not in assigned and taken_count[chain] < bound[chain]:
                assigned[name] = chain
                taken_count[chain] += 1
    if len(assigned) != len(added):
        sys.exit("netlist_patch: the new flops do not fit the chains within one of each other")
    insertions = []
    for name in sorted(added, key=lambda n: nearest[n, assigned[n]][0]):
        chain = assigned[name]
        _, _, member = nearest[name, chain]
        index = chains[chain].index(member)
        chains[chain].insert(index, name)
        insertions.append((name, chain, member, nearest[name, chain][0]))

    # edits
    base_name = {}
    lines = ["# generated by eco/netlist_patch.py from the routed netlist and the resynthesised one; do not edit",
             "set db [ord::get_db]", "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]",
             "proc eco_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} { error \"no net $name\" }",
             "  return $net",
             "}",
             "proc eco_inst {name} {",
             "  set inst [[ord::get_db_block] findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"no instance $name\" }",
             "  return $inst",
             "}",
             "proc eco_master {name} {",
             "  set master [[ord::get_db] findMaster $name]",
             "  if {$master eq \"NULL\"} { error \"no master $name\" }",
             "  return $master",
             "}"]

    def tcl(name):
        return "{" + name + "}"

    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def copied_net(net):
        driver_name = patched_driver[net][0]
        if driver_name in reused:
            return base.db_name(reused[driver_name][1])
        return escape(new_net[net])

    for net in new_net:
        lines.append(f"odb::dbNet_create $block {tcl(escape(new_net[net]))}")
    clock_choice = {}
    for name in new_cells:
        cell, pins = patched.insts[name]
        master = cell
        if SEQUENTIAL.match(cell):
            pattern, twin = FLOP_TWIN
            if not pattern.match(cell):
                sys.exit(f"netlist_patch: no scan twin for {cell}")
            master = pattern.sub(twin, cell)
        x, y = position[name]
        variable = "inst"
        lines.append(f"set {variable} [odb::dbInst_create $block [eco_master {master}] {tcl(escape(new_name[name]))}]")
        lines.append(f"${variable} setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]")
        lines.append(f"${variable} setPlacementStatus PLACED")
        for pin in outputs[cell]:
            if pin in pins and pins[pin] in copies:
                lines.append(f"[${variable} findITerm {pin}] connect [eco_net {tcl(copied_net(pins[pin]))}]")
        for pin in inputs[cell]:
            if pin not in pins:
                continue
            net = pins[pin]
            if net in copies:
                target = copied_net(net)
            elif pin == "CLK":
                # the leaf net of the nearest routed register of the same clock
                key = patched_key[net]
                best = None
                for candidate in nets_of_key[key]:
                    for load, load_pin in base_loads[candidate]:
                        if load_pin == "CLK" and load in places and re.match(r"^S?DFF|^SDF", base.insts[load][0]):
                            distance = math.dist(places[load], position[name])
                            if best is None or distance < best[0]:
                                best = (distance, candidate, load)
                if best is None:
                    sys.exit(f"netlist_patch: no clock leaf for {name}")
                clock_choice[name] = best
                target = base.db_name(best[1])
            else:
                target = base.db_name(chosen_base_net(patched_key[net], position[name]))
            lines.append(f"[${variable} findITerm {pin}] connect [eco_net {tcl(target)}]")
        if SEQUENTIAL.match(cell):
            # scan enable from the nearest net of the enable's tree that already feeds a scan flop
            best = None
            for candidate in nets_of_key[keys.intern(("port", "scan_en"))]:
                for load, load_pin in base_loads[candidate]:
                    if load_pin == "SE" and load in places:
                        distance = math.dist(places[load], position[name])
                        if best is None or distance < best[0]:
                            best = (distance, candidate)
            lines.append(f"[${variable} findITerm SE] connect [eco_net {tcl(base.db_name(best[1]))}]")

    # reused gates take the new cone's inputs
    for name, (old_gate, _) in reused.items():
        cell, pins = patched.insts[name]
        gate = base.insts[old_gate][0]
        lines.append(f"set inst [eco_inst {tcl(base.db_name(old_gate))}]")
        for pin in inputs[cell]:
            net = pins[pin]
            target = copied_net(net) if net in copies else base.db_name(chosen_base_net(patched_key[net], places[old_gate]))
            lines.append(f"[$inst findITerm {pin}] disconnect")
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl(target)}]")

    # other changed registers take the new next state
    for register in changed:
        net = patched.insts[register][1]["D"]
        if net in copies and patched_driver[net][0] in reused:
            continue
        target = copied_net(net) if net in copies else base.db_name(chosen_base_net(patched_key[net], places[register]))
        lines.append(f"set term [[eco_inst {tcl(base.db_name(register))}] findITerm D]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [eco_net {tcl(target)}]")

    # scan links: the new flop takes the scan input of the stage after it through a buffer beside that stage, so
    # that the wire to the new flop never loads the functional net of the stage before, and drives that input
    for number, (name, chain, member, _) in enumerate(insertions):
        flop = tcl(escape(new_name[name]))
        link = f"{args.prefix}scan_link_{number}"
        x, y = places[member]
        lines.append(f"set next [[eco_inst {tcl(base.db_name(member))}] findITerm SI]")
        lines.append("set link [$next getNet]")
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {args.link_buffer}] {link}]")
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append("[$inst findITerm A] connect $link")
        lines.append(f"set buffered [odb::dbNet_create $block {link}_Y]")
        lines.append("[$inst findITerm Y] connect $buffered")
        lines.append(f"[[eco_inst {flop}] findITerm SI] connect $buffered")
        lines.append("$next disconnect")
        qn_net = patched.insts[name][1].get("QN")
        lines.append(f"$next connect [eco_net {tcl(copied_net(qn_net))}]")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # chain list of the patched layout, in the database's names
    with open(args.chains_out, "w") as handle:
        for chain in sorted(chains):
            for member in chains[chain]:
                name = escape(new_name[member]) if member in new_name else base.db_name(member) if member in base.insts else member
                handle.write(f"{chain} {name}\n")

    dead = [gate for gate in dead_cells() if gate not in taken]

    by_function = collections.Counter(family(patched.insts[n][0]) if not SEQUENTIAL.match(patched.insts[n][0])
                                      else "SDFH (scan flop)" for n in new_cells)
    by_function["BUF (scan link)"] = len(insertions)
    with open(args.report, "w") as handle:
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  added {name}\n")
        handle.write(f"registers with a new next state {len(changed)}\n")
        for name in changed:
            handle.write(f"  changed {name}\n")
        handle.write(f"cells copied {len(new_cells)}, scan link buffers {len(insertions)}\n")
        for name, (old_gate, _) in reused.items():
            handle.write(f"  reused {old_gate} {base.insts[old_gate][0]} as {name}\n")
        for kind, count in sorted(by_function.items()):
            handle.write(f"  {kind} {count}\n")
        reused = sum(1 for n in new_cells for p in inputs[patched.insts[n][0]]
                     if p in patched.insts[n][1] and patched.insts[n][1][p] not in copies and p != "CLK")
        handle.write(f"inputs taken from nets of the routed netlist {reused}\n")
        handle.write(f"cells of the routed netlist left without loads {len(dead)}\n")
        for name in dead:
            handle.write(f"  dead {name} {base.insts[name][0]}\n")
        for name, chain, member, distance in insertions:
            handle.write(f"scan {new_name[name]} chain {chain} before {member} ({distance:.1f} um)\n")
        for name, (distance, net, load) in clock_choice.items():
            handle.write(f"clock {new_name[name]} net {net} beside {load} ({distance:.1f} um)\n")
        for name in new_cells:
            x, y = position[name]
            handle.write(f"start {new_name[name]} {patched.insts[name][0]} {x:.2f} {y:.2f}\n")
        lengths = sorted(len(m) for m in chains.values())
        handle.write(f"chain lengths {lengths[0]} to {lengths[-1]}\n")
    print(f"netlist_patch: {len(added)} registers added, {len(changed)} changed, {len(new_cells)} cells copied, "
          f"{len(dead)} routed cells left without loads")


if __name__ == "__main__":
    main()
