"""Shift constraints that hold scan_en at 1, which stops the clock at every clock gate in OpenSTA."""
import sys

source, target = sys.argv[1], sys.argv[2]
anchor = "set_case_analysis 1 [get_ports scan_mode]\n"
text = open(source).read()
if text.count(anchor) != 1:
    sys.exit(f"{source}: no single line '{anchor.strip()}'")
open(target, "w").write(text.replace(anchor, anchor + "set_case_analysis 1 [get_ports scan_en]\n"))
