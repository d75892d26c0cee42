#!/usr/bin/env python3
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
RAILS = ("VDD", "VSS")
MASTER = "tdf"
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class CannotRun(Exception):
    pass


def need(path):
    if not path.is_file():
        raise CannotRun(f"missing input {path}")
    return path


# kit resistances

def layer_sheet_ohms(rules, layers):
    found = {}
    lines = need(rules).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.fullmatch(r"Metal (\d+) RESOVER 0", line.strip())
        if not match or f"M{match[1]}" not in layers:
            continue
        width = re.fullmatch(r"DIST count \d+ width (\S+)", lines[index + 1].strip())
        row = lines[index + 2].split()
        if not width or len(row) != 4:
            raise CannotRun(f"{rules}:{index + 3}: unparsed resistance of M{match[1]}")
        found[f"M{match[1]}"] = (float(row[3]) * 1e3 * float(width[1]), f"{row[3]} kohm/um at {width[1]} um")
    missing = [layer for layer in layers if layer not in found]
    if missing:
        raise CannotRun(f"{rules}: no resistance of {', '.join(missing)}")
    return found


def via_cut_ohms(platform, cuts):
    found = {}
    for line in need(platform).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match and match[1] in cuts:
            found[match[1]] = float(match[2]) * 1e3
    missing = [cut for cut in cuts if cut not in found]
    if missing:
        raise CannotRun(f"{platform}: no resistance of {', '.join(missing)}")
    return found


# block views and sign-off run

def read_pins(lef):
    pins = {rail: [] for rail in RAILS}
    inside = pin = layer = None
    for number, line in enumerate(need(lef).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == MASTER
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin = words[1] if words[1] in RAILS else None
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and layer == "M7" and words[0] == "RECT":
            if not re.fullmatch(rf"RECT\s+({NUMBER}\s+){{4}};", line.strip()):
                raise CannotRun(f"{lef}:{number}: unparsed line: {line.strip()}")
            pins[pin].append(tuple(float(value) for value in words[1:5]))
    for rail in RAILS:
        if not pins[rail]:
            raise CannotRun(f"{lef}: {MASTER} has no {rail} pin on M7")
    return pins


def read_supply(liberty):
    match = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", need(liberty).read_text()[:20000], re.M)
    if not match:
        raise CannotRun(f"{liberty}: no nom_voltage")
    return float(match[1])


def read_run(signoff_dir):
    logs = {}
    for rail in RAILS:
        text = need(signoff_dir / "ir" / f"{rail}.log").read_text()
        logs[rail] = {}
        for key in ("Corner", "Total power", "Worstcase IR drop"):
            match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
            if not match:
                raise CannotRun(f"{signoff_dir}/ir/{rail}.log: no '{key}'")
            logs[rail][key] = match[1]
    volts = None
    with open(need(signoff_dir / "ir" / "VDD.tcl")) as handle:
        for line in handle:
            match = re.match(r'set ::so::volts "([\d.]+)"', line)
            if match:
                volts = float(match[1])
                break
    if volts is None:
        raise CannotRun(f"{signoff_dir}/ir/VDD.tcl: no supply")
    corners = set()
    with open(need(signoff_dir / "power" / "power.tcl")) as handle:
        for line in handle:
            if line.startswith("set ::so::libs"):
                corners.update(re.findall(r"_(SS|TT|FF)_nldm", line))
    if len(corners) != 1:
        raise CannotRun(f"{signoff_dir}/power/power.tcl: Liberty corners {sorted(corners)}, expected one")
    return volts, corners.pop(), logs


def read_pin_currents(path):
    row = re.compile(rf"(\w+),({NUMBER}),({NUMBER}),(\w+),({NUMBER}),({NUMBER}),({NUMBER})")
    sites = {}
    along_m7 = 0.0
    with open(need(path)) as handle:
        if not handle.readline().startswith("Node0 Layer,"):
            raise CannotRun(f"{path}:1: unparsed header")
        for number, line in enumerate(handle, 2):
            match = row.fullmatch(line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
            layers = (match[1], match[4])
            if layers == ("M7", "M7"):
                along_m7 = max(along_m7, abs(float(match[7])))
            elif sorted(layers) == ["M6", "M7"]:
                x, y = (match[2], match[3]) if match[1] == "M7" else (match[5], match[6])
                site = (float(x), float(y))
                sites[site] = sites.get(site, 0.0) + abs(float(match[7]))
    if not sites:
        raise CannotRun(f"{path}: no current between M6 and M7")
    return sites, along_m7


def read_block_drop(path, rail, volts):
    worst = None
    with open(need(path)) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 6 or not all(re.fullmatch(NUMBER, field) for field in fields[3:]):
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
            drop = volts - float(fields[5]) if rail == "VDD" else float(fields[5])
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], float(fields[3]), float(fields[4]))
    if worst is None:
        raise CannotRun(f"{path}: no terminal voltages")
    return worst


# pair layout

def read_def(path):
    text = need(path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CannotRun(f"{path}: no UNITS")
    unit = int(match[1])
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path}: no {name} section")
        sections[name] = match[1]

    vias = {}
    for statement in sections["VIAS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if "LAYERS" in words:
            at = words.index("LAYERS")
            rows, columns = 1, 1
            if "ROWCOL" in words:
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:][:2])
            vias[words[1]] = (words[at + 1], words[at + 2], words[at + 3], rows * columns)
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        cuts = [layer for layer in layers if layer.startswith("V")]
        metals = sorted({layer for layer in layers if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
        if words[0] != "-" or not cuts or len(metals) != 2:
            raise CannotRun(f"{path}: unparsed via: {' '.join(words)}")
        vias[words[1]] = (metals[0], cuts[0], metals[1], len(cuts))

    instances = {}
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] != MASTER:
            continue
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or match[3] != "N":
            raise CannotRun(f"{path}: {words[1]} is not placed in orientation N, the only one handled")
        instances[words[1]] = (int(match[1]) / unit, int(match[2]) / unit)
    if not instances:
        raise CannotRun(f"{path}: no instance of {MASTER}")

    # special wiring as segments and placed vias, in um
    nets = {}
    for block in re.split(r"^\s*- ", sections["SPECIALNETS"], flags=re.M)[1:]:
        tokens = block.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[0]
        segments, placed = [], []
        index = 1
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        layer = width = None
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("USE", "SHAPE", "MASK", "STYLE"):
                index += 3
            elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                layer, width, points = tokens[index + 2], int(tokens[index + 3]) / unit, []
                index += 4
            elif token == "NEW":
                layer, width, points = tokens[index + 1], int(tokens[index + 2]) / unit, []
                index += 3
            elif token == "(" and layer and tokens[index + 3] == ")":
                x, y = tokens[index + 1:index + 3]
                point = (int(x) / unit if x != "*" else points[-1][0], int(y) / unit if y != "*" else points[-1][1])
                if points:
                    segments.append((layer, width, points[-1], point))
                points.append(point)
                index += 4
            elif token in vias and points:
                placed.append((token, *points[-1]))
                index += 1
            elif token == ";":
                index += 1
            else:
                raise CannotRun(f"{path}: net {name}: unparsed wiring at '{' '.join(tokens[index:index + 4])}'")
        nets[name] = (segments, placed)
    return vias, instances, nets


def read_bumps(path):
    try:
        sources = tomllib.loads(need(path).read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CannotRun(f"{path}: no [power] sources ({error})")
    bumps = {}
    for rail in RAILS:
        if not sources.get(rail):
            raise CannotRun(f"{path}: no feed points of {rail}")
        for point in sources[rail]:
            if len(point) != 3 or point[0] != "M9":
                raise CannotRun(f"{path}: feed point {point} of {rail} is not on M9")
        bumps[rail] = [(float(x), float(y)) for _, x, y in sources[rail]]
    return bumps


# network of one rail

def build_rail(rail, wiring, vias, instances, pins, loads, bumps, sheet, cut):
    segments, placed = wiring

    # straps: layer, vertical, centre line, start, end, width, instance
    straps = []
    lines = {}
    left_out = {"wires": 0, "vias": 0}
    for layer, width, a, b in segments:
        if layer not in ("M8", "M9"):
            left_out["wires"] += 1
            continue
        vertical = layer == "M9"
        if (a[0] != b[0]) if vertical else (a[1] != b[1]):
            raise CannotRun(f"{rail}: {layer} wire from {a} to {b} runs against the layer's direction")
        centre, start, end = (a[0], a[1], b[1]) if vertical else (a[1], a[0], b[0])
        lines.setdefault((layer, centre, width), []).append(sorted((start, end)))
    for (layer, centre, width), spans in sorted(lines.items()):
        spans.sort()
        merged = [spans[0]]
        for start, end in spans[1:]:
            if start <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        straps += [(layer, layer == "M9", centre, start, end, width, "") for start, end in merged]
    for layer in ("M8", "M9"):
        if not any(strap[0] == layer for strap in straps):
            raise CannotRun(f"{rail}: no {layer} straps")
    for name, (origin_x, origin_y) in sorted(instances.items()):
        for x0, y0, x1, y1 in pins:
            straps.append(("M7", True, origin_x + (x0 + x1) / 2, origin_y + y0, origin_y + y1, x1 - x0, name))

    def find(layer, x, y):
        for index, (own, vertical, centre, start, end, width, _) in enumerate(straps):
            across, along = (x, y) if vertical else (y, x)
            if own == layer and abs(across - centre) <= width / 2 + 1e-6 and start - 1e-6 <= along <= end + 1e-6:
                return index, round(along, 4)
        return None

    # nodes at every via, feed point and load site on a strap
    links = []
    counts = {"V7": 0, "V8": 0, "V7 cuts": 0, "V8 cuts": 0}
    for name, x, y in placed:
        bottom, cut_layer, top, cuts = vias[name]
        if (bottom, top) not in (("M7", "M8"), ("M8", "M9")):
            left_out["vias"] += 1
            continue
        lower, upper = find(bottom, x, y), find(top, x, y)
        if upper is None or (lower is None and bottom == "M8"):
            raise CannotRun(f"{rail}: via {name} at ({x:.3f}, {y:.3f}) misses its {top} or {bottom} strap")
        if lower is None:
            left_out["vias"] += 1
            continue
        links.append((lower, upper, cut[cut_layer] / cuts))
        counts[cut_layer] += 1
        counts[cut_layer + " cuts"] += cuts

    sources = []
    for x, y in bumps:
        found = find("M9", x, y)
        if found is None:
            raise CannotRun(f"{rail}: feed point ({x:.3f}, {y:.3f}) lies on no M9 strap")
        sources.append(found)

    sinks = {}
    for name, (origin_x, origin_y) in sorted(instances.items()):
        for (x, y), amps in loads.items():
            found = find("M7", origin_x + x, origin_y + y)
            if found is None or straps[found[0]][6] != name:
                raise CannotRun(f"{rail}: block current at ({x:.3f}, {y:.3f}) lies on no M7 pin of {name}")
            sinks[found] = sinks.get(found, 0.0) + amps

    stops = {}
    for key in [end for link in links for end in link[:2]] + sources + list(sinks):
        stops.setdefault(key[0], set()).add(key[1])
    index = {}
    positions = []
    resistors = []
    for strap, points in sorted(stops.items()):
        layer, vertical, centre, _, _, width, owner = straps[strap]
        points = sorted(points)
        for point in points:
            index[(strap, point)] = len(positions)
            positions.append((layer, centre, point, owner) if vertical else (layer, point, centre, owner))
        for a, b in zip(points, points[1:]):
            resistors.append((index[(strap, a)], index[(strap, b)], sheet[layer][0] * (b - a) / width))
    resistors += [(index[a], index[b], ohms) for a, b, ohms in links]
    drawn = np.zeros(len(positions))
    for key, amps in sinks.items():
        drawn[index[key]] += amps
    return {
        "positions": positions, "resistors": resistors, "sources": sorted({index[key] for key in sources}),
        "drawn": drawn, "counts": counts, "left_out": left_out,
        "straps": {layer: sum(strap[0] == layer for strap in straps) for layer in ("M7", "M8", "M9")},
    }


def solve(model):
    size = len(model["positions"])
    edges = np.array([(a, b) for a, b, _ in model["resistors"]], dtype=int).reshape(-1, 2)
    conductance = np.array([1.0 / ohms for _, _, ohms in model["resistors"]])

    # nodes that reach a feed point
    label = np.arange(size)
    while True:
        lowest = np.minimum(label[edges[:, 0]], label[edges[:, 1]])
        updated = label.copy()
        np.minimum.at(updated, edges[:, 0], lowest)
        np.minimum.at(updated, edges[:, 1], lowest)
        updated = updated[updated]
        if (updated == label).all():
            break
        label = updated
    reached = np.isin(label, label[model["sources"]])
    floating = int((~reached & (model["drawn"] > 0)).sum())
    if floating:
        return None, floating

    # drop below the feed points: G d = i, with d = 0 at the feed points
    free = np.ones(size, bool)
    free[model["sources"]] = False
    number = np.cumsum(free) - 1
    diagonal = np.zeros(size)
    np.add.at(diagonal, edges[:, 0], conductance)
    np.add.at(diagonal, edges[:, 1], conductance)
    inner = free[edges[:, 0]] & free[edges[:, 1]]
    rows = np.concatenate([number[edges[inner, 0]], number[edges[inner, 1]]])
    columns = np.concatenate([number[edges[inner, 1]], number[edges[inner, 0]]])
    values = np.concatenate([conductance[inner], conductance[inner]])
    diagonal = diagonal[free]
    right = model["drawn"][free]

    def apply(vector):
        return diagonal * vector - np.bincount(rows, weights=values * vector[columns], minlength=len(vector))

    # conjugate gradients, Jacobi preconditioned
    solution = np.zeros_like(right)
    residual = right.copy()
    step = residual / diagonal
    product = residual @ step
    for _ in range(20 * len(right)):
        if np.linalg.norm(residual) <= 1e-12 * np.linalg.norm(right):
            break
        along = apply(step)
        scale = product / (step @ along)
        solution += scale * step
        residual -= scale * along
        preconditioned = residual / diagonal
        step = preconditioned + (residual @ preconditioned / product) * step
        product = residual @ preconditioned
    else:
        raise CannotRun("the solve of the grid did not converge")
    drop = np.zeros(size)
    drop[free] = solution
    return drop, 0


# report

def main():
    pair_def = Path(os.environ.get("PAIR_DEF", ROOT / "build/tdf_pair/final.def"))
    views = Path(os.environ.get("BLOCK_VIEWS", ROOT / "build/tdf/views"))
    block_signoff = Path(os.environ.get("BLOCK_SIGNOFF", ROOT / "build/signoff/tdf"))
    bumps_file = Path(os.environ.get("BUMPS", ROOT / "signoff/tdf_pair.toml"))
    report = Path(os.environ.get("REPORT_DIR", ROOT / "build/tdf_pair/reports")) / "pair_ir.txt"
    rules = KIT / "rcx_patterns.rules"
    platform = KIT / "setRC.tcl"
    lines = []
    verdicts = []

    try:
        pair_limit = tomllib.loads(need(ROOT / "signoff/tdf_pair.limits.toml").read_text())["limits"]["ir_drop_pct"]
        block_limit = tomllib.loads(need(ROOT / "signoff/tdf.limits.toml").read_text())["limits"]["ir_drop_pct"]
        total_limit = pair_limit + block_limit
        supply = read_supply(views / f"{MASTER}_SS.lib")
        sheet = layer_sheet_ohms(rules, ("M7", "M8", "M9"))
        cut = via_cut_ohms(platform, ("V7", "V8"))
        pins = read_pins(views / f"{MASTER}.lef")
        run_volts, run_corner, run_logs = read_run(block_signoff)
        bumps = read_bumps(bumps_file)
        vias, instances, nets = read_def(pair_def)

        def percent(volts):
            return 100 * volts / supply

        lines += [
            "tdf_pair static drop, bumps to the instances' M7 supply pins",
            "",
            "inputs",
            f"  pair layout          {pair_def}",
            f"  block pins           {views / (MASTER + '.lef')}",
            f"  block sign-off run   {block_signoff}/ir (NET.current.csv, NET.voltage.csv, NET.log), power/power.tcl",
            f"  bumps                {bumps_file}, [power] sources",
            f"  SS supply            {supply:.3f} V, nom_voltage of {views / (MASTER + '_SS.lib')}",
            f"  limits               pair {pair_limit} %, block {block_limit} %, together {total_limit:.1f} % "
            "(ir_drop_pct of signoff/tdf_pair.limits.toml and signoff/tdf.limits.toml)",
            "",
            "resistances",
        ]
        lines += [f"  {layer}  {sheet[layer][0]:.4f} ohm/sq     {rules.name}, Metal {layer[1]} RESOVER 0: {sheet[layer][1]}"
                  for layer in ("M7", "M8", "M9")]
        lines += [f"  {layer}  {cut[layer]:.1f} ohm per cut  {platform.name}, set_layer_rc -via {layer}" for layer in ("V7", "V8")]

        results = {}
        for rail in RAILS:
            if rail not in nets:
                raise CannotRun(f"{pair_def}: no special net {rail}")
            loads, along_m7 = read_pin_currents(block_signoff / "ir" / f"{rail}.current.csv")
            amps = sum(loads.values())
            logged = float(run_logs[rail]["Total power"]) / run_volts
            if abs(amps - logged) > 0.01 * logged:
                raise CannotRun(f"{rail}: {amps * 1e3:.2f} mA enter the block at M7, its run states {logged * 1e3:.2f} mA")
            if along_m7 > 1e-6 * max(loads.values()):
                raise CannotRun(f"{rail}: the block run carries {along_m7:.3g} A along M7, so its M7 was not held "
                                "at the supply and its M6 to M7 currents are not the pin currents")
            block = read_block_drop(block_signoff / "ir" / f"{rail}.voltage.csv", rail, run_volts)
            model = build_rail(rail, nets[rail], vias, instances, pins[rail], loads, bumps[rail], sheet, cut)
            drop, floating = solve(model)
            results[rail] = (model, drop, floating, loads, block)

        amps = sum(results["VDD"][3].values())
        lines += [
            "",
            "load",
            f"  block run: {run_corner} Liberty (power/power.tcl), supply {run_volts:.2f} V (ir/VDD.tcl), "
            f"{amps * 1e3:.2f} mA on each rail, {amps * run_volts * 1e3:.2f} mW per instance",
            "  Each instance draws at every M7 site of its pins the current that the run passes there into M6.",
            f"  The currents are the run's, not scaled to SS, and every drop is given as a share of {supply:.2f} V.",
        ]
        lines += ["", "grid",
                  "  rail  feed points  M9 straps  M8 straps  V8 arrays (cuts)  M7 pins  V7 arrays on pins (cuts)"
                  "  load sites  nodes  resistors  left out"]
        for rail in RAILS:
            model, _, _, loads, _ = results[rail]
            counts = model["counts"]
            lines.append(
                f"  {rail}  {len(bumps[rail]):11}  {model['straps']['M9']:9}  {model['straps']['M8']:9}"
                f"  {counts['V8']:9} ({counts['V8 cuts']:6})  {model['straps']['M7']:7}"
                f"  {counts['V7']:17} ({counts['V7 cuts']:6})  {len(loads) * len(instances):10}"
                f"  {len(model['positions']):5}  {len(model['resistors']):9}"
                f"  {model['left_out']['wires']} wires, {model['left_out']['vias']} vias")
        lines += [
            "",
            "method",
            "  The M9 and M8 straps of a rail, the M7 pins of both instances and the V8 and V7 arrays between",
            "  them form a resistor network with a node at every via, feed point and load site. The feed points",
            "  are held at the supply, and the drop at every node follows from a conjugate-gradient solve.",
            "  The margin's rails, M1 to M7 straps and cells are left out. The block run held its M7 at the",
            "  supply, so its worst terminal drop adds to the pair's drop at the M7 pins.",
            "",
            f"results (mV, and % of {supply:.2f} V)",
            "  rail  instance  pair            at (um)             block           together",
        ]
        for rail in RAILS:
            model, drop, floating, _, block = results[rail]
            if drop is None:
                lines.append(f"  {rail}  {floating} load sites reach no feed point")
                verdicts.append(f"FAIL {rail} {floating} load sites reach no feed point")
                continue
            block_mv = 1e3 * block[0]
            worst = None
            for name in sorted(instances):
                nodes = [node for node, position in enumerate(model["positions"]) if position[3] == name
                         and model["drawn"][node] > 0]
                node = max(nodes, key=lambda node: drop[node])
                mv = 1e3 * drop[node]
                _, x, y, _ = model["positions"][node]
                lines.append(
                    f"  {rail}   {name:8}  {mv:6.2f} {percent(mv / 1e3):5.2f} %  ({x:7.3f}, {y:7.3f})"
                    f"  {block_mv:5.2f} {percent(block[0]):5.2f} %  {mv + block_mv:6.2f} {percent((mv + block_mv) / 1e3):5.2f} %")
                if worst is None or mv > worst[0]:
                    worst = (mv, name, x, y)
            upper = max(range(len(drop)), key=lambda node: drop[node] if model["positions"][node][0] != "M7" else -1)
            origin = instances[worst[1]]
            pair_pct = percent(worst[0] / 1e3)
            total_pct = percent((worst[0] + block_mv) / 1e3)
            lines += [
                f"  {rail}: worst on M8 and M9 {1e3 * drop[upper]:.2f} mV at ({model['positions'][upper][1]:.3f}, "
                f"{model['positions'][upper][2]:.3f}); worst of the pair at ({worst[2] - origin[0]:.3f}, "
                f"{worst[3] - origin[1]:.3f}) in {worst[1]}",
                f"  {rail}: worst of the block at {block[1]} ({block[2]:.3f}, {block[3]:.3f}), "
                f"{1e3 * float(run_logs[rail]['Worstcase IR drop']):.2f} mV in its log",
            ]
            verdict = "PASS" if pair_pct <= pair_limit and total_pct <= total_limit else "FAIL"
            verdicts.append(
                f"{verdict} {rail} pair {worst[0]:.2f} mV {pair_pct:.2f} % (limit {pair_limit} %), "
                f"with the block {total_pct:.2f} % (limit {total_limit:.1f} %)")
    except CannotRun as error:
        verdicts = [f"FAIL cannot run: {error}"]

    text = "\n".join(lines + [""] + verdicts) + "\n"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 0 if len(verdicts) == len(RAILS) and all(verdict.startswith("PASS") for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
