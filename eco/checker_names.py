#!/usr/bin/env python3
"""Copy of a changed netlist for the equivalence checker, which pairs registers by name: each new flop, named
eco1_ and its RTL name in the layout, gets back the name that synthesis gave it.
python3 eco/checker_names.py NETLIST SYNTHESIZED OUT"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: python3 eco/checker_names.py NETLIST SYNTHESIZED OUT")
netlist, synthesized, out = sys.argv[1:]
registers = {}
for match in re.finditer(r"\\(\S+?)(\$_[A-Z]+_[A-Z0-9_]*_) ", open(synthesized).read()):
    registers[match.group(1)] = match.group(1) + match.group(2)
text = open(netlist).read()
renamed = 0


def rename(match):
    global renamed
    name = match.group(1)
    if name not in registers:
        return match.group(0)
    renamed += 1
    return "\\" + registers[name] + " "


text = re.sub(r"\\eco1_(\S+) ", rename, text)
if renamed == 0:
    sys.exit("checker_names: no new flop renamed")
open(out, "w").write(text)
print(f"checker_names: {renamed} names of new flops given back")
