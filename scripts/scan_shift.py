#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Scan bits of each level
# ----------------------------------------------------------------------------
# First bit, level that owns the chains there, and its instance at the top.
SCAN_MAP = {
    "sort_lane":  [(0, "sort_lane", "")],
    "level_bank": [(0, "level_bank", "")],
    "obr_engine": [(0, "obr_engine", ""),
                   (11, "sort_lane", "u_lane0"),
                   (19, "sort_lane", "u_lane1"),
                   (27, "sort_lane", "u_lane2"),
                   (35, "sort_lane", "u_lane3"),
                   (43, "level_bank", "u_bank")],
}

EXTRA_BITS  = 64
SEED        = 20261221
TOOL_LIMIT  = 900

CHAIN_LINE  = re.compile(r"chain (\d+) clock (\S+) length (\d+) wire_um [0-9.]+$")
PORT_LINE   = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class Failure(Exception):
    pass


def run(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=TOOL_LIMIT)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {TOOL_LIMIT} s (see {log})")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} stopped with code {result.returncode}:\n" + "\n".join(tail))


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} does not exist")
    return path


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    for number, line in enumerate(existing(path, "chain report").read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if match:
            chains.append({"index": int(match[1]), "clock": match[2],
                           "length": int(match[3]), "flops": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(line.strip())
        elif line.strip() and not line.startswith("#"):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        raise Failure(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {chain['index']} lists {len(chain['flops'])} "
                          f"flops for a length of {chain['length']}")
    return chains


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def module_text(text, name, path):
    match = re.search(rf"^module {re.escape(name)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} holds no module {name}")
    return match[0]


def verilog_name(odb_name):
    name = odb_name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# Ties the scan input of the flop in the middle of one chain low, in a copy
# of the netlist, so that the chain is seen to fail.
def break_chain(netlist, chain, copy):
    flop = verilog_name(chain["flops"][chain["length"] // 2])
    text = netlist.read_text()
    start = text.find(f" {flop} (")
    if start < 0:
        raise Failure(f"{netlist} holds no flop {flop.strip()}")
    end = text.index(");", start)
    statement, count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end + 2])
    if count != 1:
        raise Failure(f"{flop.strip()} has {count} SI connections in {netlist}")
    copy.write_text(text[:start] + statement + text[end + 2:])
    print(f"broken: SI of {chain['flops'][chain['length'] // 2]}, flop {chain['length'] // 2} "
          f"of chain {chain['index']}, tied low")
    return copy


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys writes each Liberty function as a sum of products, one net for each
# operator. Only the cells in use are kept, and ABC maps them to simple gates,
# which took the lane's shift from 44 s to 26 s. The gate list leaves out MUX,
# because with muxes in the flop models Icarus took four times as long to
# compile the top. Yosys leaves out the clock gate, whose function is a state
# table, and the tap cell, which has none. Both are written here.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_models(work, masters):
    try:
        libraries = subprocess.run(["tclsh"], input="source flow/platform.tcl\nputs [corner_libs typical]\n",
                                   capture_output=True, text=True, cwd=ROOT)
    except FileNotFoundError:
        raise Failure("tclsh is not installed")
    if libraries.returncode or not libraries.stdout.split():
        raise Failure(f"the Liberty files could not be listed: {libraries.stderr.strip()}")
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func -overwrite {library}" for library in libraries.stdout.split()]
    lines += [f"select -set used {' '.join(sorted(masters))}",
              "delete * @used %d",
              "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,AOI3,OAI3,AOI4,OAI4",
              "opt_clean -purge",
              f"write_verilog -noattr {work / 'cells.v'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")
    known = set(re.findall(r"^module (\S+)\(", (work / "cells.v").read_text(), re.M))
    memories = sorted((ROOT / "sim").glob("fake*.sv"))
    for memory in memories:
        known |= set(re.findall(r"^module (\w+)", memory.read_text(), re.M))
    extra = []
    for master in sorted(masters - known):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master.startswith("TAPCELL"):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise Failure(f"no simulation model for {master}")
    (work / "cells_extra.v").write_text("".join(extra))
    return [work / "cells.v", work / "cells_extra.v"] + memories


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(work, level, ports, clocks, cycles):
    lines = ["module scan_shift_bench;"]
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
    scan_width = int(next(port[1] for port in ports if port[3] == "scan_in")) + 1
    lines += [f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer response;",
              "",
              f"  {level} dut (" + ",".join(f"\n    .{name}({name})" for _, _, _, name in ports) + ");",
              "",
              "  initial begin"]
    lines += [f"    {name} = 0;" for direction, _, _, name in ports if direction == "input"]
    clock_edges = lambda value: " ".join(f"{clock} = {value};" for clock in clocks)

    # scan_en rises after time 0, when every clock gate latch waits on it, so
    # that the gates are open before the first edge.
    lines += [f'    $readmemb("{work / "stimulus.txt"}", stimulus);',
              f'    response = $fopen("{work / "response.txt"}", "w");',
              "    #1 scan_en = 1;",
              "    #9;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              f"      #5 {clock_edges(1)}",
              f"      #5 {clock_edges(0)}",
              '      $fdisplay(response, "%b", scan_out);',
              "    end",
              "    $fclose(response);",
              "    $finish;",
              "  end",
              "endmodule"]
    (work / "bench.v").write_text("\n".join(lines) + "\n")
    return work / "bench.v"


# ----------------------------------------------------------------------------
# Shift and compare
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain.")
    parser.add_argument("level", choices=sorted(SCAN_MAP))
    parser.add_argument("--netlist", action="append", default=[], metavar="[LEVEL=]PATH",
                        help="gate netlist, default build/flow/LEVEL/6_final.v")
    parser.add_argument("--chains", action="append", default=[], metavar="[LEVEL=]PATH",
                        help="chain report, default build/flow/LEVEL/scan_chains.txt")
    parser.add_argument("--work", help="work folder, default build/scan/LEVEL/shift")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie low the scan input in the middle of this chain of the level")
    args = parser.parse_args()

    os.environ["TMPDIR"] = "/tmp"
    level = args.level
    work = ROOT / (args.work or f"build/scan/{level}/shift")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    def paths(options, default):
        chosen = {name: ROOT / default.format(level=name) for _, name, _ in SCAN_MAP[level]}
        for option in options:
            name, _, path = option.rpartition("=")
            chosen[name or level] = ROOT / path
        return chosen

    netlists = paths(args.netlist, "build/flow/{level}/6_final.v")
    reports = paths(args.chains, "build/flow/{level}/scan_chains.txt")
    chains = {name: read_chains(reports[name]) for name in reports}
    for name in netlists:
        existing(netlists[name], "netlist")
    if args.break_chain is not None:
        if not 0 <= args.break_chain < len(chains[level]):
            raise Failure(f"{level} has no chain {args.break_chain}")
        netlists[level] = break_chain(netlists[level], chains[level][args.break_chain],
                                      work / f"{level}_broken.v")

    # Chains on the scan bits of the level
    expected = []
    for first, name, instance in SCAN_MAP[level]:
        for chain in chains[name]:
            expected.append((first + chain["index"], name, instance, chain))
    text = netlists[level].read_text()
    ports = [(match[1], match[2], match[3], match[4])
             for match in PORT_LINE.finditer(module_text(text, level, netlists[level]))]
    widths = {name: int(msb) + 1 if msb else 1 for _, msb, _, name in ports}
    if widths.get("scan_in") != len(expected) or widths.get("scan_out") != len(expected) \
            or [entry[0] for entry in expected] != list(range(len(expected))):
        raise Failure(f"{level} has {widths.get('scan_in')} scan inputs and "
                      f"{widths.get('scan_out')} scan outputs for {len(expected)} chains")
    clocks = sorted({chain["clock"] for *_, chain in expected})
    if any(clock not in widths for clock in clocks):
        raise Failure(f"a chain clock of {clocks} is not a port of {level}")

    # Models and simulation
    masters = set()
    for path in netlists.values():
        masters |= {match[1] for match in INSTANCE.finditer(path.read_text())} - KEYWORDS
    masters -= set(netlists)
    models = cell_models(work, masters)

    longest = max(chain["length"] for *_, chain in expected)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(SEED)
    stimulus = [[generator.getrandbits(1) for _ in expected] for _ in range(cycles)]
    (work / "stimulus.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
    bench = testbench(work, level, ports, clocks, cycles)
    run(["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_bench", str(bench)]
        + [str(path) for path in models + list(netlists.values())], work / "compile.log")
    run(["vvp", "-n", str(work / "shift.vvp")], work / "simulate.log")

    response = (work / "response.txt").read_text().split() if (work / "response.txt").is_file() else []
    if len(response) != cycles or any(len(row) != len(expected) for row in response):
        raise Failure(f"the simulation wrote {len(response)} of {cycles} scan_out samples")

    # Each stage inverts, because the scan flops have only QN.
    failures = 0
    for bit, name, instance, chain in expected:
        length = chain["length"]
        inversion = length % 2
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if response[cycle][-1 - bit] != str(stimulus[cycle - length + 1][bit] ^ inversion)]
        failures += bool(wrong)
        where = f"{name} {instance} chain {chain['index']}" if instance else f"{name} chain {chain['index']}"
        first = f", first at cycle {wrong[0]} ('{response[wrong[0]][-1 - bit]}')" if wrong else ""
        print(f"{'FAIL' if wrong else 'PASS'}  scan {bit:2d}  {where:<30} {chain['clock']:<8} "
              f"length {length:3d}  {cycles - length + 1} bits  {len(wrong)} wrong{first}")
    if failures:
        print(f"scan_shift: FAIL, {failures} of {len(expected)} chains of {level}")
        return 1
    print(f"scan_shift: PASS, {len(expected)} chains of {level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan_shift: FAIL, {failure}")
        sys.exit(1)
