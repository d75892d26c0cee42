"""Copy of a kit Liberty file whose pin capacitances all take the low end of their range.

The kit gives each input pin a rise and fall capacitance range, and OpenSTA takes the
low end for early arrivals only. A timing model written from copies with every pin at
the low end therefore holds the early arrivals in its delay tables.
"""
import gzip
import re
import sys

PATTERN = re.compile(
    r"(rise|fall)_capacitance : ([0-9.eE+-]+);(\s*)\1_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\);")


def low_end(match):
    kind, spacing, low = match.group(1), match.group(3), match.group(4)
    return f"{kind}_capacitance : {low};{spacing}{kind}_capacitance_range ({low}, {low});"


def main():
    source, target = sys.argv[1], sys.argv[2]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream:
        text = stream.read()
    ranges = text.count("_capacitance_range")
    text, replaced = PATTERN.subn(low_end, text)
    if replaced != ranges:
        sys.exit(f"{source}: {ranges} capacitance ranges, but only {replaced} follow their capacitance")
    with open(target, "w") as stream:
        stream.write(text)
    print(f"{target}: {replaced} pin capacitances at the low end of their range")


if __name__ == "__main__":
    main()
