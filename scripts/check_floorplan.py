#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed slice to its floorplan targets
# ============================================================================

import argparse
import os
import re
import shutil
import sys

SRAM_ORIENTS = {"R0", "MY"}

PIN_SIDES = [
    (r"(evict|fill|read)_(in|out)_\w+", "west"),
    (r"(down_in|up_out)_(flit|credit)", "north"),
    (r"(down_out|up_in)_(flit|credit)", "south"),
    (r"(cfg_word|status_word|rst_l2_n|slice_id|scan_en|scan_in|scan_out)", "east"),
]

CHAIN_PAIRS = [("down_in_flit", "down_out_flit"), ("down_in_credit", "down_out_credit"),
               ("up_out_flit", "up_in_flit"), ("up_out_credit", "up_in_credit")]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def parse_args():
    parser = argparse.ArgumentParser(description="Holds a placed slice to its floorplan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="ORFS config.mk of the level")
    parser.add_argument("--utilization", default="0.45:0.65",
                        help="allowed band of cells and macros over the core, low:high")
    parser.add_argument("--max-layer", default="M6", help="highest routing layer of the level")
    parser.add_argument("--clock-pin", default="clk_l2")
    parser.add_argument("--chains", type=int, default=16, help="scan chains of the level")
    parser.add_argument("--clock-tolerance", type=float, default=2.0,
                        help="distance of the clock pin from the centre, um")
    return parser.parse_args()


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label:<22} {detail}")
        if not ok:
            self.failures += 1


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def overlaps(rect, box):
    return (box.xMin() < rect.xMax() and box.xMax() > rect.xMin() and
            box.yMin() < rect.yMax() and box.yMax() > rect.yMin())


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def centre_y(box):
    return (box.yMin() + box.yMax()) // 2


def inside(box, rect):
    return (box.xMin() >= rect.xMin() and box.xMax() <= rect.xMax() and
            box.yMin() >= rect.yMin() and box.yMax() <= rect.yMax())


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def main():
    args = parse_args()
    import odb

    settings = read_config(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report = Report()

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # ------------------------------------------------------------ utilization
    area = lambda master: master.getWidth() * master.getHeight()
    low, high = (float(value) for value in args.utilization.split(":"))
    used = sum(area(inst.getMaster()) for inst in insts
               if not inst.getMaster().isFiller())
    utilization = used / (core.dx() * core.dy())
    report.check(low <= utilization <= high, "utilization",
                 f"{100 * utilization:.1f}% of the core, band {100 * low:.0f}-{100 * high:.0f}%")

    # ------------------------------------------------------------ macros
    bad_orient = [inst.getName() for inst in macros if inst.getOrient() not in SRAM_ORIENTS]
    report.check(macros and not bad_orient, "macro orientation",
                 f"{len(macros)} SRAMs, not R0 or MY: {bad_orient or 'none'}")

    loose = [inst.getName() for inst in macros if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
    outside = [inst.getName() for inst in macros
               if not inside(inst.getBBox(), core)]
    report.check(not loose and not outside, "macro placement",
                 f"unfixed {loose or 'none'}, outside the core {outside or 'none'}")

    # Each SRAM needs a hard blockage over its halo and no row inside it.
    # Cells are held to it once legalized, since global placement and its
    # buffering still overlap blockages that legalization then clears.
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    row_heights = {row.getBBox().yMin() for row in block.getRows()}
    legal = all(cell.getBBox().yMin() in row_heights for cell in cells if cell.isPlaced())
    missing, rows_inside, intruders = [], [], []
    for macro in macros:
        box = macro.getBBox()
        keep_out = odb.Rect(int(box.xMin() - halo_x), int(box.yMin() - halo_y),
                            int(box.xMax() + halo_x), int(box.yMax() + halo_y))
        clipped = odb.Rect(max(keep_out.xMin(), core.xMin()), max(keep_out.yMin(), core.yMin()),
                           min(keep_out.xMax(), core.xMax()), min(keep_out.yMax(), core.yMax()))
        if not any(blockage.getInstance() == macro and not blockage.isSoft() and
                   inside(clipped, blockage.getBBox()) for blockage in block.getBlockages()):
            missing.append(macro.getName())
        rows_inside += [row.getName() for row in block.getRows() if overlaps(keep_out, row.getBBox())]
        if legal:
            intruders += [f"{cell.getName()} at {macro.getName()}" for cell in cells
                          if cell.isPlaced() and overlaps(keep_out, cell.getBBox())]
    report.check(halo_x > 0 and halo_y > 0 and not missing and not rows_inside and not intruders,
                 "SRAM keep-out",
                 f"halo {halo_x / dbu:g} x {halo_y / dbu:g} um, unblocked {missing or 'none'}, "
                 f"rows inside {len(rows_inside)}, cells inside "
                 f"{len(intruders) if legal else 'not judged before legalization'} "
                 f"{intruders[:3] if intruders else ''}")

    # ------------------------------------------------------------ pins
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        box = pin_box(bterm)
        if box is None:
            misplaced.append(f"{name} unplaced")
            continue
        if not inside(box, die):
            misplaced.append(f"{name} not inside the die")
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, base):
                if edge_of(box, die) != side:
                    misplaced.append(f"{name} on {edge_of(box, die)}, not {side}")
                break
    report.check(not misplaced, "pin sides",
                 f"L2 west, chains north and south, spine east: {len(misplaced)} off "
                 f"{misplaced[:3] if misplaced else ''}")

    unaligned = []
    for north, south in CHAIN_PAIRS:
        for bterm in block.getBTerms():
            name = bterm.getName()
            if name.split("[")[0] != north:
                continue
            partner = block.findBTerm(name.replace(north, south, 1))
            if partner is None or pin_box(partner) is None or pin_box(bterm) is None:
                unaligned.append(f"{name} has no partner")
                continue
            if centre_x(pin_box(bterm)) != centre_x(pin_box(partner)):
                unaligned.append(name)
    report.check(not unaligned, "chain alignment",
                 f"north and south bits at equal x: {len(unaligned)} off {unaligned[:3] if unaligned else ''}")

    # West pins must face logic, not the side of a west SRAM, since the
    # strip beside those SRAMs overflowed in global routing.
    west_rams = [macro.getBBox() for macro in macros
                 if macro.getBBox().xMin() - die.xMin() < die.dx() // 4]
    beside = []
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is None or bterm.getSigType() in ("POWER", "GROUND") or edge_of(box, die) != "west":
            continue
        if any(ram.yMin() <= box.yMax() and box.yMin() <= ram.yMax() for ram in west_rams):
            beside.append(bterm.getName())
    report.check(west_rams and not beside, "west pin field",
                 f"{len(west_rams)} west SRAMs, pins beside them: {len(beside)} "
                 f"{beside[:3] if beside else ''}")

    clock = block.findBTerm(args.clock_pin)
    clock_box = pin_box(clock) if clock else None
    if clock_box is None:
        report.check(False, "clock pin", f"{args.clock_pin} not placed")
    else:
        distance = max(abs(centre_x(clock_box) - centre_x(die)),
                       abs(centre_y(clock_box) - centre_y(die))) / dbu
        layer = clock_box.getTechLayer().getName()
        report.check(layer == "M6" and distance <= args.clock_tolerance, "clock pin",
                     f"{layer}, {distance:.2f} um from the centre")
        covered = []
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if (not wire.isVia() and wire.getTechLayer().getName() == "M6" and
                            overlaps(wire, clock_box)):
                        covered.append(net.getName())
        report.check(not covered, "clock pin gap", f"M6 supply over the pin: {covered or 'none'}")

    # ------------------------------------------------------------ scan
    sequential = [inst for inst in cells
                  if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    lockups = [inst for inst in sequential if inst.getMaster().getName().startswith("DLL")]
    plain = [inst.getName() for inst in sequential
             if not inst.getMaster().getName().startswith(("SDFH", "DLL"))]
    report.check(sequential and not plain, "scan flops",
                 f"{len(sequential) - len(plain) - len(lockups)} SDFH, other flops or latches "
                 f"{len(plain)} {plain[:3] if plain else ''}")

    # every chain ends in a lockup latch that drives its scan_out pin, alone
    # or through port buffers
    def driver_of(net):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        return drivers[0] if len(drivers) == 1 else None

    ended = 0
    for bterm in block.getBTerms():
        if not re.match(r"scan_out\[\d+\]$", bterm.getName()):
            continue
        driver = driver_of(bterm.getNet())
        for _ in range(4):
            if driver is None or not driver.getMaster().getName().startswith("BUF"):
                break
            inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
            driver = driver_of(inputs[0].getNet()) if len(inputs) == 1 else None
        if driver is not None and driver.getMaster().getName().startswith("DLL"):
            ended += 1
    open_pins = []
    for inst in sequential:
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        for pin in ("SE", "SI"):
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{pin}")
    report.check(ended == args.chains and len(lockups) == args.chains and not open_pins, "scan chains",
                 f"{ended} of {args.chains} scan_out pins behind a lockup latch, {len(lockups)} latches, "
                 f"open SE or SI {len(open_pins)} {open_pins[:3] if open_pins else ''}")

    # ------------------------------------------------------------ layers
    configured = settings.get("MAX_ROUTING_LAYER", "")
    highest = LAYERS.index(args.max_layer)
    too_high = set()
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is not None and box.getTechLayer().getName() in LAYERS[highest + 1:]:
            too_high.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in LAYERS[highest + 1:]:
                    too_high.add(net.getName())
    report.check(configured == args.max_layer and not too_high, "routing layers",
                 f"MAX_ROUTING_LAYER {configured or 'unset'} against {args.max_layer}, "
                 f"shapes above it: {sorted(too_high)[:3] or 'none'}")

    # ------------------------------------------------------------ supplies
    open_supply = []
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_supply.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check(not open_supply, "supply pins",
                 f"unconnected: {len(open_supply)} {open_supply[:3] if open_supply else ''}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python has no odb: run again inside OpenROAD's interpreter.
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan: openroad is not on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init",
                            os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
