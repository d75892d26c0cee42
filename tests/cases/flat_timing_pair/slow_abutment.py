# deliberate bad input for scripts/flat_timing_pair.tcl: a copy of the pair's
# netlist and SPEF in which every net into u_east mv_in_* and ring_in_* carries
# 2 pF more at the east pin, so that the crossing paths miss setup

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
extra = 2000.0

target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "final.v", target / "final.v")
lines = (source / "final.spef").read_text().split("\n")

# names behind the SPEF's name map
names = {}
for line in lines:
    match = re.match(r"(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    if line.startswith("*D_NET"):
        break

cap_unit = 1.0
for line in lines:
    match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
    if match:
        cap_unit = float(match.group(1)) * {"FF": 1.0, "PF": 1e3}[match.group(2).upper()]
        break


def plain(node):
    return ":".join(names.get(part, part) for part in node.split(":")).replace("\\", "")


output = []
net = None
damaged = 0


def add_capacitor():
    global damaged
    output.append(f"{net['index'] + 1} {net['pin']} {extra / cap_unit:g}")
    header = output[net["header"]].split()
    header[2] = f"{float(header[2]) + extra / cap_unit:g}"
    output[net["header"]] = " ".join(header)
    net["pin"] = None
    damaged += 1


for line in lines:
    if line.startswith("*D_NET"):
        net = {"header": len(output), "pin": None, "in_cap": False, "index": 0}
    elif net is not None and line.startswith("*I "):
        node = line.split()[1]
        if re.match(r"u_east:(mv_in_|ring_in_)", plain(node)):
            net["pin"] = node
    elif net is not None and line.startswith("*CAP"):
        net["in_cap"] = True
    elif net is not None and net["in_cap"] and re.match(r"\d+\s", line):
        net["index"] = max(net["index"], int(line.split()[0]))
    elif net is not None and (line.startswith("*RES") or line.startswith("*END")):
        if net["pin"]:
            add_capacitor()
        net["in_cap"] = False
        if line.startswith("*END"):
            net = None
    output.append(line)

if not damaged:
    sys.exit(f"no net into u_east mv_in_* or ring_in_* in {source}/final.spef")
(target / "final.spef").write_text("\n".join(output))
print(f"{damaged} nets into u_east given {extra:g} fF more in {target}/final.spef")
