"""Writes a structural netlist with some outputs of its top made inner wires: drop_ports.py NETLIST TOP PORT.."""

import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module {top} in {path}")
end = text.find("endmodule", header.end())
names = [name.strip() for name in header[1].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"drop_ports: {top} has no port {port}")
kept = ", ".join(name for name in names if name not in ports)
body = text[header.end():end]
for port in ports:
    body, found = re.subn(rf"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire \2", body, flags=re.M)
    if found != 1:
        sys.exit(f"drop_ports: no single output declaration of {port} in {top}")
sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[end:])
