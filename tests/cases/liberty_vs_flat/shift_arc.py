# deliberate bad input for scripts/liberty_vs_flat.tcl: a copy of the views in
# which one setup constraint (costs_tvalid, rising data, unless named) is 20 ps larger

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
corner = sys.argv[3] if len(sys.argv) > 3 else "SS"
pin = sys.argv[4] if len(sys.argv) > 4 else "costs_tvalid"
shift = 20.0

target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "tdf_func_views.sdc", target / "tdf_func_views.sdc")
shutil.copy(source / f"tdf_{corner}_early.lib", target / f"tdf_{corner}_early.lib")
lines = (source / f"tdf_{corner}.lib").read_text().split("\n")

# the rise_constraint of the setup arc in the pin's group
inside_pin = inside_setup = inside_table = False
edited = None
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        inside_pin = True
    elif inside_pin and re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", line):
        inside_setup = True
    elif inside_setup and re.match(r"\s*rise_constraint\(scalar\)\s*\{", line):
        inside_table = True
    elif inside_table:
        match = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);\s*)$', line)
        if match:
            value = float(match.group(2))
            lines[number] = f"{match.group(1)}{value + shift:.5f}{match.group(3)}"
            edited = (value, value + shift)
            break
if edited is None:
    sys.exit(f"no scalar setup_rising rise_constraint for {pin} in tdf_{corner}.lib")

(target / f"tdf_{corner}.lib").write_text("\n".join(lines))
print(f"{pin} setup rise constraint {edited[0]:.2f} -> {edited[1]:.2f} ps in {target}/tdf_{corner}.lib")
