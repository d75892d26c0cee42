# deliberate bad input for scripts/reset_four_state.sh: the register behind one
# output port (results_tvalid unless named) loads 1'bx, as if its reset were lost

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "results_tvalid"
text = open(netlist).read()

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

# driver of each net
drivers = {}
cells = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master == "module":
        continue
    pins = {pin: net for pin, net in connection.findall(body)}
    cells[name] = (master, pins, match)
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            drivers[pins[pin]] = name

# through buffers and inverters to the register
net = port
for _ in range(8):
    if net not in drivers:
        sys.exit(f"no driver found for {net}")
    name = drivers[net]
    master, pins, match = cells[name]
    if re.match(r"(S?DF|DFF)", master):
        break
    if not re.match(r"(INV|BUF|HB)", master):
        sys.exit(f"{port} reaches {master} {name} before a register")
    net = pins["A"]
else:
    sys.exit(f"no register within 8 cells of {port}")

start, end = match.span(3)
body = text[start:end]
broken, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(1'bx)", body, count=1)
if count != 1:
    sys.exit(f"{name} has no D pin")
open(output, "w").write(text[:start] + broken + text[end:])
print(f"{master} {name} behind {port} now loads 1'bx")
