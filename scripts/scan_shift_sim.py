#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : flushes a pattern through every scan chain
# ============================================================================
"""Gate-level scan shift check of the stitched flc_slice or flat flc_top (Icarus).

The slice list comes from flow/scripts/scan_stitch.tcl and the top list,
which holds only the top's own flops, from flow/scripts/top_scan_stitch.tcl.
A top chain passes eight slice chains of the same index, so its length is
eight slice lengths plus its top flops. Every chain must return its scan_in
stream at scan_out exactly its length in cycles later, inverted when its
length is odd. The run fails on any other outcome.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CHAINS = 16
SLICES = 8
EXTRA_CYCLES = 64

HEADER = re.compile(r"chain (\d+) length (\d+) inverting ([01])")
FLOP_NAME = re.compile(r"\S+")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|flc_slice)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def read_chains(path, errors):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.fullmatch(line)
        if header:
            chains.append({"index": int(header[1]), "length": int(header[2]),
                           "inverting": int(header[3]), "flops": []})
        elif chains and FLOP_NAME.fullmatch(line):
            # odb names escape brackets, the netlist writer drops the escapes
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            errors.append(f"{path}:{number}: unparsed line '{line}'")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        errors.append(f"{path}: chains {[chain['index'] for chain in chains]}, 0 to {CHAINS - 1} expected")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            errors.append(f"{path}: chain {chain['index']} length {chain['length']}, "
                          f"{len(chain['flops'])} flops listed")
        if chain["inverting"] != chain["length"] % 2:
            errors.append(f"{path}: chain {chain['index']} inverting {chain['inverting']} "
                          f"for length {chain['length']}")
    return chains


def read_cells(path):
    cells = {}
    for master, name in CELL.findall(Path(path).read_text()):
        cells.setdefault(re.sub(r"x\w*_ASAP7_75t_\w+$", "", master), []).append(name.lstrip("\\"))
    return cells


def check_flops(label, cells, chains, errors):
    scan_flops = set(cells.get("SDFH", []) + cells.get("SDFL", []))
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        errors.append(f"{label}: {len(listed) - len(set(listed))} flops listed twice")
    for name, missing in (("not listed", scan_flops - set(listed)),
                          ("listed, not in the netlist", set(listed) - scan_flops)):
        if missing:
            errors.append(f"{label}: {len(missing)} scan flops {name}, "
                          f"first {sorted(missing)[0]}")
    plain = sum(len(cells.get(kind, [])) for kind in ("DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "ASYNC_DFFH", "DHL"))
    if plain:
        errors.append(f"{label}: {plain} flops or latches without scan")
    print(f"{label}: {len(scan_flops)} scan flops, {len(listed)} listed, "
          f"{len(cells.get('DLL', []))} lockup latches")
    return len(scan_flops)


def simplify(module):
    # Timing checks are dropped and their delayed copies of the inputs tied
    # to the inputs, which also halves the gates of every flop. Flop and
    # latch outputs get 10 ps, so a flop behind a clock gate (one delta
    # later) never captures its neighbour's new value.
    module = re.sub(r"(?s)\t// Additional timing wires.*?(?=\tspecify)", "", module)
    module = re.sub(r"(?s)\tspecify.*?endspecify\n", "", module)
    declared = re.search(r"wire (delayed_\w+(?:, delayed_\w+)*);", module)
    if not declared:
        return module
    module = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", module)
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n"
                   for name in declared[1].split(", "))
    return module.replace(declared[0], declared[0] + "\n" + ties, 1)


def write_cell_library(path):
    # The kit models only the R flavor. L and SL share its functions, so
    # each module is repeated under their names.
    primitives = {}
    modules = []
    for source in sorted(CELL_DIR.glob("asap7sc7p5t_*.v")) + [CELL_DIR / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"(?s)^primitive (\w+).*?^endprimitive", text, re.M):
            primitives.setdefault(match[1], match[0])
        modules += [simplify(module) for module in
                    re.findall(r"(?s)^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.M)]
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n\n".join(primitives.values()) + "\n\n")
        for flavor in ("R", "L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module, count=1) + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist written after stitching")
    parser.add_argument("--chains", required=True, help="chain list of the same run")
    parser.add_argument("--slice-netlist", help="flc_slice netlist, which makes --netlist the top")
    parser.add_argument("--slice-chains", help="chain list of the slice netlist")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"), help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    top = bool(args.slice_netlist or args.slice_chains)
    inputs = [args.netlist, args.chains] + ([args.slice_netlist, args.slice_chains] if top else [])
    missing = [str(path) for path in inputs if not path or not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path or '(--slice-netlist and --slice-chains go together)'}")
        print("SCAN SHIFT FAIL: inputs missing")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    errors = []

    # ---------------------------------------------------------------- chain lists
    chains = read_chains(args.chains, errors)
    cells = read_cells(args.netlist)
    if top:
        slice_chains = read_chains(args.slice_chains, errors)
        slice_cells = read_cells(args.slice_netlist)
        flops = SLICES * check_flops("flc_slice", slice_cells, slice_chains, errors)
        flops += check_flops("flc_top", cells, chains, errors)
        if len(cells.get("flc_slice", [])) != SLICES:
            errors.append(f"flc_top: {len(cells.get('flc_slice', []))} flc_slice instances, {SLICES} expected")
        slice_lengths = {chain["index"]: chain["length"] for chain in slice_chains}
        for chain in chains:
            chain["length"] += SLICES * slice_lengths.get(chain["index"], 0)
            chain["inverting"] = chain["length"] % 2
    else:
        flops = check_flops("flc_slice", cells, chains, errors)
    listed = sum(chain["length"] for chain in chains)
    if listed != flops:
        errors.append(f"{flops} scan flops in the design, {listed} in its chains")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print("SCAN SHIFT FAIL: chain lists do not match the netlists")
        return 1

    # ---------------------------------------------------------------- stimulus
    # Only the first (cycles - shortest length) bits can reach scan_out, so
    # scan_in is held low after them. That leaves the check unchanged and
    # halves the simulation time, which is spent on the clock and on toggles.
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    observed = cycles - min(chain["length"] for chain in chains)
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) if cycle < observed else 0 for cycle in range(cycles)]
    (work / "stimulus.hex").write_text("".join(f"{word:04x}\n" for word in stimulus))

    # ---------------------------------------------------------------- simulation
    bench = "scan_shift_top_tb" if top else "scan_shift_tb"
    netlists = [args.netlist] + ([args.slice_netlist] if top else [])
    models = [ROOT / "tb/models/fakeram7_64x256.sv", ROOT / "tb/models/fakeram_256x64.sv"]
    write_cell_library(work / "cells.v")
    started = time.monotonic()
    compile_command = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", bench,
                       str(ROOT / f"tests/{bench}.sv"), *netlists, str(work / "cells.v")]
    compile_command += [str(model) for model in models]
    subprocess.run(compile_command, check=True)
    compiled = time.monotonic()
    subprocess.run(["vvp", "-n", str(work / "shift.vvp"), f"+stimulus={work / 'stimulus.hex'}",
                    f"+samples={work / 'samples.txt'}", f"+cycles={cycles}"],
                   check=True, stdout=subprocess.DEVNULL)
    finished = time.monotonic()
    samples = (work / "samples.txt").read_text().split()
    if len(samples) != cycles:
        errors.append(f"{len(samples)} samples for {cycles} cycles")

    # ---------------------------------------------------------------- check
    # Sample t is taken before edge t, so it holds the bit driven length
    # cycles earlier. Earlier samples still hold the power-up state.
    print(f"{'chain':>5} {'length':>6} {'inverting':>9} {'bits':>5} {'errors':>6}")
    for chain in chains:
        index, length, inverting = chain["index"], chain["length"], chain["inverting"]
        column = CHAINS - 1 - index
        wrong = 0
        checked = 0
        for cycle in range(length, len(samples)):
            expected = str(((stimulus[cycle - length] >> index) & 1) ^ inverting)
            checked += 1
            if samples[cycle][column] != expected:
                wrong += 1
        print(f"{index:>5} {length:>6} {inverting:>9} {checked:>5} {wrong:>6}")
        if wrong or checked < EXTRA_CYCLES:
            errors.append(f"chain {index}: {wrong} of {checked} bits wrong at scan_out[{index}]")

    for error in errors:
        print(f"FAIL {error}")
    print(f"compile {compiled - started:.0f} s, shift {finished - compiled:.0f} s")
    design = "flc_top" if top else "flc_slice"
    print(f"SCAN SHIFT {'FAIL' if errors else 'PASS'}: {design}, {len(chains)} chains, "
          f"{listed} flops, {cycles} cycles")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
