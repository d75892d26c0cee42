#!/usr/bin/env python3
"""Bad inputs for scripts/scan_shift.py, each damaging chain 0."""
import re
import sys

USAGE = """usage: break_chain.py cut NETLIST CHAINS_FILE DAMAGED_NETLIST
       break_chain.py swap CHAINS_FILE DAMAGED_CHAINS_FILE"""


def chain_zero(path):
    lines = open(path).read().splitlines()
    return lines, [number for number, line in enumerate(lines) if line.split()[:1] == ["0"]]


# the scan input of the middle flop left unconnected
def cut(netlist, chains, damaged):
    lines, members = chain_zero(chains)
    name = lines[members[len(members) // 2]].split()[2].replace("\\", "")
    text = open(netlist).read()
    header = re.search(r"\s\\" + re.escape(name) + r" \s*\(", text)
    if not header:
        sys.exit(f"{name} not found in {netlist}")
    connection = re.compile(r"\.SI\([^;]*?\)(?=[,)\s])")
    match = connection.search(text, header.end())
    if not match or ";" in text[header.end():match.start()]:
        sys.exit(f"no SI connection on {name}")
    open(damaged, "w").write(text[:match.start()] + ".SI()" + text[match.end():])
    print(f"cut the scan input of {name}")


# the flops of the second and the second-to-last line exchanged
def swap(chains, damaged):
    lines, members = chain_zero(chains)
    first, second = members[1], members[-2]
    head, tail = lines[first].rsplit(" ", 1), lines[second].rsplit(" ", 1)
    lines[first], lines[second] = f"{head[0]} {tail[1]}", f"{tail[0]} {head[1]}"
    open(damaged, "w").write("\n".join(lines) + "\n")
    print(f"swapped the flops of lines {first + 1} and {second + 1}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "cut":
        cut(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "swap":
        swap(*sys.argv[2:])
    else:
        sys.exit(USAGE)
