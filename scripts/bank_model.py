#!/usr/bin/env python3
# usage: bank_model.py TARGET [--two-state]
# The kit's model ORs a write into the old word; the copy overwrites it, as the sign-off
# bench's model does. --two-state also reads zero from an idle bank and drops the branch
# for unknown pins and the specify block, for a proof.
import os
import re
import sys

args = sys.argv[1:]
two_state = "--two-state" in args
args = [arg for arg in args if arg != "--two-state"]
if len(args) != 1:
    sys.exit("usage: bank_model.py TARGET [--two-state]")
target = args[0]

source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/fakeram_256x64.v")
if not os.path.isfile(source) or os.path.getsize(source) == 0:
    sys.exit(f"cannot run: bank model {source} missing")
text = open(source).read()

changes = [("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")]
if two_state:
    changes += [
        ("rd_out <= 'x;", "rd_out <= '0;"),
        ("parameter corrupt_mem_on_X_p = 1;", "parameter corrupt_mem_on_X_p = 0;"),
    ]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(f"cannot run: '{old}' not found once in {source}")
    text = text.replace(old, new)

if two_state:
    if text.count("rd_out <= mem[addr_in];") != 1:
        sys.exit(f"cannot run: the read of {source} is not where the proof expects it")
    text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)
    if blocks != 1:
        sys.exit(f"cannot run: no single specify block in {source}")

open(target, "w").write(text)
