# deliberate bad input for scripts/pair_on_views.tcl: a copy of one corner's views in
# which the early clock-to-output arc of one chain output (mv_out_valid, unless named)
# is a tenth of its length, so that the chain from u_west to u_east misses hold

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
corner = sys.argv[3] if len(sys.argv) > 3 else "SS"
pin = sys.argv[4] if len(sys.argv) > 4 else "mv_out_valid"
scale = 0.1

view = f"tdf_{corner}_early.lib"
lines = (source / view).read_text().split("\n")

# the delay tables of the rising_edge arc in the pin's group
inside_pin = inside_arc = inside_table = False
edited = []
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        inside_pin = True
    elif inside_pin and re.match(r'\s*pin\(', line):
        break
    elif inside_pin and re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
        inside_arc = True
    elif inside_arc and re.match(r"\s*cell_(rise|fall)\(", line):
        inside_table = True
    elif inside_table:
        match = re.match(r'(\s*values\(")([^"]+)("\);\s*)$', line)
        if match:
            values = [float(value) for value in match.group(2).split(",")]
            lines[number] = match.group(1) + ",".join(f"{value * scale:.5f}" for value in values) + match.group(3)
            edited.append((values[0], values[0] * scale))
            inside_table = False
if len(edited) != 2:
    sys.exit(f"expected a cell_rise and a cell_fall table of the rising_edge arc of {pin} in {view}, found {len(edited)}")

target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / f"tdf_{corner}.lib", target / f"tdf_{corner}.lib")
(target / view).write_text("\n".join(lines))
for before, after in edited:
    print(f"{pin} clock-to-output {before:.1f} -> {after:.1f} ps at the smallest load in {target}/{view}")
