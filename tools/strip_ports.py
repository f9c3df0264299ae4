import re
import sys

# Copies a Verilog netlist with the named output ports of its top turned into inner wires.
source, target, top, *names = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module {top}")
ports = [port.strip() for port in header[1].split(",")]
kept = [port for port in ports if port.split()[-1] not in names]
if len(ports) - len(kept) != len(names):
    sys.exit(f"{source}: {top} lacks some of the ports {' '.join(names)}")

module_end = text.index("endmodule", header.end())
body = text[header.end():module_end]
for name in names:
    declaration = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;"
    if re.search(r"\bwire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", body):
        body, count = re.subn(declaration, "", body, count=1)
    else:
        body, count = re.subn(declaration, r"wire\g<1>" + name + ";", body, count=1)
    if not count:
        sys.exit(f"{source}: no output declaration of {name}")

with open(target, "w") as out:
    out.write(text[:header.start()] + f"module {top}(" + ", ".join(kept) + ");" + body + text[module_end:])
