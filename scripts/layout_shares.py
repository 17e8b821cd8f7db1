#!/usr/bin/env python3
# ============================================================================
# layout_shares.py : utilization, hold-buffer and SLVT shares of a level
# ============================================================================

import argparse
import os
import re
import shutil
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# OpenROAD's resizer names every buffer that repair_timing -hold inserts
# holdN, placed in the module of the pin that it repairs. The hold pass
# also resizes buffers already on a path into the kit's hold cells (HB),
# and those count as hold buffers too.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")


def parse_args():
    parser = argparse.ArgumentParser(description="Utilization, hold-buffer and SLVT shares of a level.")
    parser.add_argument("--level", required=True, help="name printed with each figure")
    parser.add_argument("--synth", help="synthesized database, held to the plan with the floorplan's core")
    parser.add_argument("--floorplan", help="database after floorplan")
    parser.add_argument("--placed", help="database after placement")
    parser.add_argument("--final", help="database after routing")
    parser.add_argument("--utilization", type=float,
                        help="planned utilization of the synthesized cells and macros, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from the planned utilization, points")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="hold buffers, percent of cell area")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="SLVT cells, percent of the cell count")
    arguments = parser.parse_args()
    if not (arguments.synth or arguments.floorplan or arguments.placed or arguments.final):
        parser.error("name at least one of --synth, --floorplan, --placed, --final")
    if (arguments.synth is None) != (arguments.utilization is None):
        parser.error("--synth and --utilization go together")
    if arguments.synth and not arguments.floorplan:
        parser.error("--synth takes its core area from --floorplan")
    return arguments


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def line(self, ok, stage, label, detail):
        verdict = "INFO" if ok is None else ("PASS" if ok else "FAIL")
        print(f"{verdict}  {self.level:<10} {stage:<10} {label:<18} {detail}")
        if ok is False:
            self.failures += 1


class Unreadable(Exception):
    pass


def survey(path, core_um2=None):
    import odb

    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Unreadable(f"{path} holds no design")
    block = database.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    if core_um2 is None:
        if core.dx() <= 0 or core.dy() <= 0:
            raise Unreadable(f"{path} has no core area")
        core_um2 = core.dx() * core.dy() / square

    used = macro_area = cell_area = hold_area = 0
    cells = hold_cells = slvt_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        kind = master.getType()
        if master.isFiller():
            continue
        used += area
        if master.isBlock():
            macro_area += area
            continue
        # Taps, boundary cells and decaps are physical only, as in the
        # placement figures of the sign-off command.
        if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("DECAP"):
            continue
        vt = VT_SUFFIX.search(master.getName())
        if vt is None:
            raise Unreadable(f"{path}: the threshold of {master.getName()} ({inst.getName()}) is not known")
        cells += 1
        cell_area += area
        slvt_cells += vt.group(1) == "SL"
        if HOLD_NAME.search(inst.getName()) or HOLD_MASTER.match(master.getName()):
            hold_cells += 1
            hold_area += area
    if cells == 0 or cell_area == 0:
        raise Unreadable(f"{path} has no standard cells")
    return {
        "core_um2": core_um2,
        "used_um2": used / square,
        "macro_um2": macro_area / square,
        "cell_um2": cell_area / square,
        "hold_um2": hold_area / square,
        "cells": cells,
        "hold_cells": hold_cells,
        "slvt_cells": slvt_cells,
    }


def main():
    args = parse_args()
    report = Report(args.level)

    # The synthesized netlist has no core, so it is measured against the
    # floorplan's. Hold buffers come later and are not judged there.
    floorplan_core = None
    if args.synth:
        try:
            floorplan_core = survey(args.floorplan)["core_um2"]
        except Unreadable as error:
            report.line(False, "synthesis", "database", str(error))
    stages = [(name, path, core) for name, path, core in
              (("synthesis", args.synth, floorplan_core), ("floorplan", args.floorplan, None),
               ("placed", args.placed, None), ("final", args.final, None))
              if path and (name != "synthesis" or core)]

    for stage, path, core in stages:
        try:
            figures = survey(path, core)
        except Unreadable as error:
            report.line(False, stage, "database", str(error))
            continue

        # utilization
        utilization = 100 * figures["used_um2"] / figures["core_um2"]
        detail = (f"{utilization:.1f}% ({figures['used_um2']:.0f} um2 of cells and macros, "
                  f"{figures['macro_um2']:.0f} of them macros, over a {figures['core_um2']:.0f} um2 core)")
        if stage == "synthesis":
            ok = abs(utilization - args.utilization) <= args.utilization_tolerance
            report.line(ok, stage, "utilization",
                        f"{detail}, plan {args.utilization:g} +/- {args.utilization_tolerance:g}")
        else:
            report.line(None, stage, "utilization", f"{detail}, reported only")

        # hold buffers
        if stage != "synthesis":
            share = 100 * figures["hold_um2"] / figures["cell_um2"]
            report.line(share < args.hold_limit, stage, "hold buffers",
                        f"{share:.2f}% of cell area ({figures['hold_cells']} cells, {figures['hold_um2']:.1f} of "
                        f"{figures['cell_um2']:.1f} um2), limit under {args.hold_limit:g}%")

        # SLVT cells
        share = 100 * figures["slvt_cells"] / figures["cells"]
        report.line(share <= args.slvt_limit, stage, "SLVT cells",
                    f"{share:.2f}% of cells ({figures['slvt_cells']} of {figures['cells']}), "
                    f"limit {args.slvt_limit:g}%")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {args.level}, {report.failures} figures missed or not read")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python has no odb: run again inside OpenROAD's interpreter.
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("layout_shares: openroad is not on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init",
                            os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
