# deliberate bad input for scripts/flat_timing_pair.tcl: a copy of the pair's
# netlist and SPEF in which every net into u_east mv_in_* and ring_in_* carries
# 2 pF more at the east pin, so that the crossing paths miss setup; nets that join
# by abutment, with no wire at the pair, get a D_NET of their own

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

# abutted nets without a wire at the pair have no D_NET: give each one of its own,
# from the west pin to the east pin, with the extra load at the east pin
netlist = (source / "final.v").read_text()


def connections(instance, pattern):
    body = re.search(r"\btdf " + instance + r" \((.*?)\);", netlist, re.S).group(1)
    found = {}
    for port, value in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", body, re.S):
        if not re.match(pattern, port):
            continue
        nets = [n.strip().lstrip("\\").strip() for n in value.strip().strip("{}").split(",")]
        if len(nets) == 1:
            found[nets[0]] = port
        else:
            for bit, name in enumerate(reversed(nets)):
                found[name] = f"{port}[{bit}]"
    return found


east = connections("u_east", r"(mv_in_|ring_in_)")
west = connections("u_west", r"(mv_out_|ring_out_)")
indices = {name: index for index, name in names.items()}
with_wire = set()
for line in lines:
    if line.startswith("*D_NET"):
        with_wire.add(plain(line.split()[1]))
added = []
for name, east_pin in sorted(east.items()):
    if name in with_wire or name not in west:
        continue
    spef_name = indices.get(name.replace("[", "\\[").replace("]", "\\]"), name)
    east_node = f"u_east:{east_pin}"
    west_node = f"u_west:{west[name]}"
    added += [f"*D_NET {spef_name} {extra / cap_unit:g}", "", "*CONN", f"*I {west_node} O", f"*I {east_node} I",
              "", "*CAP", f"1 {east_node} {extra / cap_unit:g}", "", "*RES", f"1 {west_node} {east_node} 0.001", "*END", ""]
    damaged += 1
output += added

if not damaged:
    sys.exit(f"no net into u_east mv_in_* or ring_in_* in {source}/final.spef")
(target / "final.spef").write_text("\n".join(output))
print(f"{damaged} nets into u_east given {extra:g} fF more in {target}/final.spef")
