#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level tdf netlist."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
OWN_MODELS = [ROOT / "tb/unit/asap7_icg_model.sv", ROOT / "tests/cases/scan/fakeram_256x64_stub.v"]
SNAPSHOTS = 32


class CannotRun(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, index, name = int(match[1]), int(match[2]), match[3]
            flops = chains.setdefault(chain, [])
            if index != len(flops):
                raise CannotRun(f"{path}:{number}: index {index} in chain {chain}, expected {len(flops)}")
            flops.append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[chain] for chain in range(len(chains))]


def read_netlist(path):
    ports = {}
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", line)
            if match:
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                ports[match[4]] = (match[1], width)
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(", line)
            if match and match[1] != "module":
                cells[match[2]] = match[1]
            if line.startswith("endmodule"):
                break
    return ports, cells


# The run-time copies lose the gates that only feed timing-check conditions, to
# save simulation time. Every flop gets a clock-to-output delay of 20 ps. The kit
# models switch in zero time, so a flop whose clock passes more cells than its
# neighbour's could otherwise capture the value the neighbour has just shifted.
def cell_models(work, flavours):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    models = []
    for path in OWN_MODELS:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    # the own models replace the kit's modules of the same name (the R clock gate)
    own = set(re.findall(r"^module\s+(\w+)", "".join(path.read_text() for path in OWN_MODELS), flags=re.M))
    for flavour in sorted(flavours):
        for name in KIT_MODELS:
            source = kit / name
            if not source.is_file():
                raise CannotRun(f"missing cell models {source}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            text = re.sub(r"// Additional timing gates.*?(?=\tspecify)", "", text, flags=re.S)
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", text)
            for module in own:
                text = re.sub(rf"^module {module}\b.*?^endmodule\b", "", text, flags=re.S | re.M)
            copy = work / f"{flavour}_{name}"
            copy.write_text(text)
            models.append(copy)
    models.extend(OWN_MODELS)
    return models


# the chain file has database names, in which brackets are escaped
def plain_name(name):
    return name.replace("\\", "")


def write_bench(work, chains, ports, cycles):
    driven = {"core_clk": "clock", "ring_clk": "clock", "scan_en": "1'b1", "scan_mode": "1'b1",
              "scan_in": "scan_in", "scan_out": "scan_out", "core_rst_n": "1'b1", "ring_rst_n": "1'b1"}
    connections = []
    for port, (direction, width) in ports.items():
        if port in driven:
            connections.append(f".{port}({driven[port]})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
    width = len(chains)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "    reg clock = 1'b0;",
        f"    reg [{width - 1}:0] scan_in = {width}'d0;",
        f"    wire [{width - 1}:0] scan_out;",
        f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "    integer cycle;",
        "    integer dump;",
        "",
        "    tdf dut (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
        "    task snapshot;",
        "        begin",
    ]
    for chain, flops in enumerate(chains):
        for index, name in enumerate(flops):
            lines.append(f'            $fdisplay(dump, "state {chain} {index} %0d %b", cycle, '
                         f"dut.\\{plain_name(name)} .QN);")
    lines += [
        "        end",
        "    endtask",
        "",
        "    initial begin",
        '        $readmemh("pattern.hex", pattern);',
        '        dump = $fopen("shift.out", "w");',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            #1.5;",
        '            $fdisplay(dump, "out %0d %b", cycle, scan_out);',
        f"            if (cycle > {cycles - SNAPSHOTS}) snapshot;",
        "            scan_in = pattern[cycle];",
        "            #1 clock = 1'b1;",
        "            #2.5 clock = 1'b0;",
        "        end",
        "        #1.5;",
        '        $fdisplay(dump, "out %0d %b", cycle, scan_out);',
        "        snapshot;",
        '        $fdisplay(dump, "end");',
        "        $fclose(dump);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def run(commands, timeout):
    processes = []
    try:
        for command, log in commands:
            with open(log, "w") as handle:
                processes.append((subprocess.Popen(command, cwd=log.parent, stdout=handle,
                                                   stderr=subprocess.STDOUT), log))
        deadline = time.monotonic() + timeout
        for process, log in processes:
            status = process.wait(timeout=max(1, deadline - time.monotonic()))
            if status:
                raise CannotRun(f"{process.args[0]} exited with {status}, see {log}")
    except FileNotFoundError as problem:
        raise CannotRun(f"{problem.filename} not found")
    except subprocess.TimeoutExpired as problem:
        raise CannotRun(f"{problem.cmd[0]} timed out after {timeout} s")
    finally:
        for process, _ in processes:
            if process.poll() is None:
                process.kill()
                process.wait()


def compare(directory, chains, pattern, cycles):
    outputs = {}
    states = {}
    finished = False
    with open(directory / "shift.out") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == len(chains):
                outputs[int(fields[1])] = fields[2][::-1]
            elif fields[:1] == ["state"] and len(fields) == 5:
                states[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]
            elif fields == ["end"]:
                finished = True
            else:
                raise CannotRun(f"{directory}/shift.out: unparsed line: {line.strip()}")
    if not finished or len(outputs) != cycles + 1:
        raise CannotRun(f"{directory}: the simulation stopped early, {len(outputs)} of {cycles + 1} samples")

    # scan_out sampled before the edge of cycle c shows the bit shifted in at c - length
    counts = []
    for chain, flops in enumerate(chains):
        length = len(flops)
        compared = mismatches = unknown = 0
        for cycle in range(length, cycles + 1):
            seen = outputs[cycle][chain]
            compared += 1
            if seen not in "01":
                unknown += 1
            elif int(seen) != pattern[cycle - length][chain] ^ length % 2:
                mismatches += 1
        snapshots = state_mismatches = 0
        for cycle in range(cycles - SNAPSHOTS + 1, cycles + 1):
            for index in range(length):
                seen = states.get((chain, index, cycle))
                if seen is None:
                    raise CannotRun(f"{directory}: no state of chain {chain} flop {index} at cycle {cycle}")
                snapshots += 1
                if seen != str(pattern[cycle - 1 - index][chain] ^ (index + 1) % 2):
                    state_mismatches += 1
        counts.append([compared, mismatches, unknown, snapshots, state_mismatches])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    work = arguments.work or arguments.report.parent / "scan_shift"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.unlink(missing_ok=True)
    header = [f"scan shift of {arguments.netlist} with the chains of {arguments.chains}"]
    start = time.monotonic()

    try:
        for path in (arguments.netlist, arguments.chains):
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        chains = read_chains(arguments.chains)
        ports, cells = read_netlist(arguments.netlist)
        for port in ("scan_in", "scan_out"):
            width = ports.get(port, (None, 0))[1]
            if width != len(chains):
                raise CannotRun(f"{len(chains)} chains, but {port} is {width} bits wide")
        for flops in chains:
            for name in flops:
                cell = cells.get(plain_name(name))
                if cell is None or not cell.startswith("SDF"):
                    raise CannotRun(f"{name} is not a scan flop of {arguments.netlist}")
        flavours = {match[1] for cell in cells.values() for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)]
                    if match and cell != "ICGx1_ASAP7_75t_R"}

        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        models = cell_models(work, flavours)
        cycles = max(len(flops) for flops in chains) + SNAPSHOTS
        write_bench(work, chains, ports, cycles)
        sources = [str(path.resolve()) for path in [arguments.netlist] + models]
        compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
        run([(compile_command + sources, work / "compile.log")], arguments.timeout)
        compiled = time.monotonic()

        # Each chain takes the random pattern in one run and a constant in the others,
        # because the time goes into the logic behind toggling flops and the runs
        # share it out over the jobs.
        generator = random.Random(arguments.seed)
        runs = min(arguments.jobs, len(chains))
        patterns = []
        commands = []
        for number in range(runs):
            constants = [generator.randrange(2) for _ in chains]
            pattern = [[generator.randrange(2) if chain % runs == number else constants[chain]
                        for chain in range(len(chains))] for _ in range(cycles)]
            directory = work / f"run{number}"
            directory.mkdir()
            with open(directory / "pattern.hex", "w") as handle:
                for bits in pattern:
                    handle.write(f"{sum(bit << chain for chain, bit in enumerate(bits)):x}\n")
            patterns.append(pattern)
            commands.append((["vvp", "-n", str((work / "scan_shift.vvp").resolve())], directory / "simulate.log"))
        run(commands, arguments.timeout)
        totals = [[0] * 5 for _ in chains]
        for number, pattern in enumerate(patterns):
            for chain, counts in enumerate(compare(work / f"run{number}", chains, pattern, cycles)):
                totals[chain] = [total + count for total, count in zip(totals[chain], counts)]
    except (CannotRun, OSError, ValueError) as problem:
        header.append(f"cannot run: {problem}")
        header.append("SCAN SHIFT FAIL")
        arguments.report.write_text("\n".join(header) + "\n")
        print("\n".join(header[1:]), file=sys.stderr)
        return 2

    finished = time.monotonic()
    header.append(f"icarus, {runs} runs of {cycles} shift cycles, seed {arguments.seed}, "
                  f"compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    header.append("")
    rows = [("chain", "length", "bits compared", "mismatches", "unknown", "states compared",
             "state mismatches", "verdict")]
    failed = 0
    for chain, (compared, mismatches, unknown, snapshots, state_mismatches) in enumerate(totals):
        passed = not (mismatches or unknown or state_mismatches)
        failed += not passed
        rows.append((chain, len(chains[chain]), compared, mismatches, unknown, snapshots, state_mismatches,
                     "pass" if passed else "FAIL"))
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows]
    verdict = "SCAN SHIFT PASS" if not failed else f"SCAN SHIFT FAIL ({failed} chains)"
    text = "\n".join(header + table + ["", verdict]) + "\n"
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
