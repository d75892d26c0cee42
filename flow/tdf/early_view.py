"""Early timing model of tdf: the late model with the delay tables of the early one.

The late model holds the late arrival in its clock-to-output and combinational
tables, and the model written from minimum-capacitance copies of the kit holds the
early one there. Its checks are not used, since a smaller clock arrival there makes
every hold constraint optimistic, so only the delay groups are taken from it.
"""
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}


def groups(text):
    """Every timing group as (pin, related, type, sense, start, end) offsets."""
    found = []
    pin = None
    depth = 0
    pin_depth = None
    position = 0
    start = None
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if stripped == "timing() {" and pin is not None:
            start = position
            timing_depth = depth
        depth += line.count("{") - line.count("}")
        position += len(line)
        if start is not None and depth == timing_depth:
            body = text[start:position]
            kind = re.search(r"timing_type : (\w+);", body)
            related = re.search(r'related_pin : "([^"]+)";', body)
            sense = re.search(r"timing_sense : (\w+);", body)
            found.append((pin, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                          sense.group(1) if sense else "", start, position))
            start = None
        if pin_depth is not None and depth == pin_depth:
            pin = None
            pin_depth = None
    return found


def main():
    late_file, early_file, output, library = sys.argv[1:5]
    late = open(late_file).read()
    early = open(early_file).read()
    early_groups = {}
    for pin, related, kind, sense, start, end in groups(early):
        if kind in DELAY_TYPES:
            early_groups[(pin, related, kind, sense)] = early[start:end]

    pieces = []
    last = 0
    taken = 0
    for pin, related, kind, sense, start, end in groups(late):
        if kind not in DELAY_TYPES:
            continue
        key = (pin, related, kind, sense)
        if key not in early_groups:
            sys.exit(f"{early_file}: no {kind} group of {pin} from {related or 'no pin'}")
        pieces.append(late[last:start])
        pieces.append(early_groups.pop(key))
        last = end
        taken += 1
    pieces.append(late[last:])
    if early_groups:
        sys.exit(f"{early_file}: {len(early_groups)} delay groups without a late counterpart, first {next(iter(early_groups))}")
    text, renamed = re.subn(r"^library \(\w+\) \{", f"library ({library}) {{", "".join(pieces), count=1, flags=re.M)
    if not taken or not renamed:
        sys.exit(f"{late_file}: no delay groups or no library line")
    open(output, "w").write(text)
    print(f"{output}: {taken} delay groups from {early_file}, the rest from {late_file}")


if __name__ == "__main__":
    main()
