# deliberate bad input for scripts/pair_ir.py: the bump feed points of the pair
# with one rail left on the first bump of its list, the M9 straps under one pad

import sys
import tomllib

source, target, rail = sys.argv[1], sys.argv[2], sys.argv[3]
pad_width = 16.0

with open(source, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
first = sources[rail][0]
kept = [point for point in sources[rail] if point[2] == first[2] and abs(point[1] - first[1]) <= pad_width]
if len(kept) == len(sources[rail]):
    sys.exit(f"{source}: {rail} has one bump only, nothing to remove")

lines = ["[power]"]
for name, points in sorted(sources.items()):
    points = kept if name == rail else points
    lines.append(f"sources.{name} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + "]")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{rail}: {len(kept)} of {len(sources[rail])} feed points kept in {target}")
