#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan plan
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database module lives in OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

SRAM = "fakeram_256x64"
LANES = 4
CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"

# Every chain starts and ends on clk_core, as the constraints time its ports
CHAIN_END_CLOCK = "clk_core"

# Lockup latches, of any drive that repair may give them
LOCKUP = "DLLx"

# Starting utilization of the outline, and the most that placement may add
START_UTILIZATION = (0.52, 0.54)
PLACED_UTILIZATION = 0.75


class Report:
    """Items that fail and stand in the pending list under floorplan:ITEM
    are printed as OPEN and not counted. A listed item that passes fails,
    since its row must then be removed."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def check(self, name, passed, text):
        if name in self.pending:
            if passed:
                print(f"FAIL  {name:<14} {text}; passes, but signoff/pending still lists it")
                self.failures += 1
            else:
                print(f"OPEN  {name:<14} {text}; pending: {self.pending[name]}")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")
        if not passed:
            self.failures += 1


def pending_items(path):
    items = {}
    if path is None or not path.exists():
        return items
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("floorplan:"):
            items[fields[0].split(":", 1)[1]] = fields[1].strip()
    return items


def settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# Outline and utilization
# ======================================================================

def check_outline(report, block, config, synth_stat):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    report.check("outline", abs(width - 2 * height) < 0.01,
                 f"die {width:.3f} x {height:.3f} um, long edges north and south")

    expected = [float(value) for value in config.get("DIE_AREA", "").split()]
    actual = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
    report.check("outline_set", len(expected) == 4 and all(abs(a - b) < 0.001 for a, b in zip(actual, expected)),
                 f"die {actual} against DIE_AREA {expected}")

    core_area = core.dx() * core.dy() / dbu / dbu
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            cells += area
    placed = (cells + macros) / core_area
    report.check("utilization", placed <= PLACED_UTILIZATION,
                 f"{100 * placed:.1f}% placed (cells {cells:.0f}, macros {macros:.0f}, core {core_area:.0f} um2),"
                 f" at most {100 * PLACED_UTILIZATION:.0f}%")

    if synth_stat:
        total = float(re.search(r"Chip area for top module '\\tru': ([\d.]+)", synth_stat.read_text()).group(1))
        start = total / core_area
        low, high = START_UTILIZATION
        report.check("start_util", low <= start <= high,
                     f"{100 * start:.1f}% from synthesis, within {100 * low:.0f} to {100 * high:.0f}%")


# ======================================================================
# SRAM row
# ======================================================================

def check_macros(report, block, config):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDb().getTech().getManufacturingGrid()
    core = block.getCoreArea()
    channel = round(float(config["TRU_SRAM_CHANNEL"]) * dbu)

    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = re.search(r"g_bank\[(\d)\]\.g_lane\[(\d)\]", plain(inst.getName()))
        srams[(int(match.group(2)), int(match.group(1)))] = inst
    report.check("macro_count", len(srams) == 2 * LANES, f"{len(srams)} SRAMs")
    if len(srams) != 2 * LANES:
        return

    faults = []
    for (lane, bank), inst in sorted(srams.items()):
        box = inst.getBBox()
        orient = inst.getOrient()
        want = "MY" if bank == 0 else "R0"
        if orient != want:
            faults.append(f"lane {lane} bank {bank} is {orient}, not {want}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"lane {lane} bank {bank} is {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"lane {lane} bank {bank} is off the manufacturing grid")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"lane {lane} bank {bank} leaves the core")
        if box.yMin() != srams[(0, 0)].getBBox().yMin():
            faults.append(f"lane {lane} bank {bank} is out of the row")

    for lane in range(LANES):
        west, east = srams[(lane, 0)].getBBox(), srams[(lane, 1)].getBBox()
        if east.xMin() - west.xMax() != channel:
            faults.append(f"lane {lane} channel is {(east.xMin() - west.xMax()) / dbu:.3f} um")
        if lane + 1 < LANES and srams[(lane + 1, 0)].getBBox().xMin() != east.xMax():
            faults.append(f"lanes {lane} and {lane + 1} do not abut")

    # Pin edges face the channel: bank 0's pins on its east side, bank 1's on its west side
    for (lane, bank), inst in sorted(srams.items()):
        box = inst.getBBox()
        pin = inst.findITerm("clk").getBBox()
        facing = pin.xMax() == box.xMax() if bank == 0 else pin.xMin() == box.xMin()
        if not facing:
            faults.append(f"lane {lane} bank {bank} pins do not face the channel")

    row = srams[(LANES - 1, 1)].getBBox().xMax() - srams[(0, 0)].getBBox().xMin()
    offset = (srams[(0, 0)].getBBox().xMin() - core.xMin()) - (core.xMax() - srams[(LANES - 1, 1)].getBBox().xMax())
    if abs(offset) > 5 * dbu:
        faults.append(f"row is {offset / dbu / 2:.2f} um off the core's centre")

    report.check("macros", not faults,
                 "; ".join(faults) or f"four mirrored pairs over {row / dbu:.2f} um, {channel / dbu:.1f} um channels")


# ======================================================================
# Keep-outs
# ======================================================================

def check_keepouts(report, block, config):
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu)

    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))

    def inside(box):
        return any(box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1
                   for x1, y1, x2, y2 in zones)

    rows = [row.getName() for row in block.getRows() if inside(row.getBBox())]
    cells = [plain(inst.getName()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inside(inst.getBBox())]
    report.check("keepouts", not rows and not cells and halo_x > 0 and halo_y > 0,
                 f"halo {halo_x / dbu} x {halo_y / dbu} um: {len(rows)} rows and {len(cells)} cells inside"
                 + (f" (first {cells[0]})" if cells else ""))


# ======================================================================
# Pins
# ======================================================================

def pin_edges(block):
    die = block.getDieArea()
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides = set()
        layers = set()
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMin() == die.yMin():
                sides.add("south")
            if box.yMax() == die.yMax():
                sides.add("north")
            if box.xMin() == die.xMin():
                sides.add("west")
            if box.xMax() == die.xMax():
                sides.add("east")
            layers.update(shape.getTechLayer().getName() for shape in bpin.getBoxes())
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        edges[bterm.getName()] = (sides, centre, layers)
    return edges


def expected_edge(name):
    if name.startswith("lane"):
        return "south"
    if name.startswith("eq_") or name in ("clk_core", "clk_axi"):
        return "north"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return "east"
    return "west"


def bit(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def check_pins(report, block):
    edges = pin_edges(block)
    die = block.getDieArea()
    faults = []
    for name, (sides, _, layers) in sorted(edges.items()):
        if sides != {expected_edge(name)}:
            faults.append(f"{name} on {sorted(sides) or 'no edge'}")
        if not layers <= {"M4", "M5"}:
            faults.append(f"{name} on {sorted(layers)}")
    report.check("pin_sides", not faults, "; ".join(faults[:6]) or f"{len(edges)} ports on their edges")

    faults = []
    x = {name: centre[0] for name, (_, centre, _) in edges.items()}
    for lane in range(LANES):
        data = sorted((name for name in x if name.startswith(f"lane{lane}_data")), key=bit)
        if [x[name] for name in data] != sorted(x[name] for name in data):
            faults.append(f"lane {lane} data out of bit order")
        low, high = min(x[name] for name in data), max(x[name] for name in data)
        if abs(x[f"lane_clk{lane}"] - (low + high) / 2) > (high - low) / 16:
            faults.append(f"lane_clk{lane} off the middle of its data")
        if lane + 1 < LANES and high >= min(x[name] for name in x if name.startswith(f"lane{lane + 1}_")):
            faults.append(f"lane {lane} not west of lane {lane + 1}")
    eq_data = sorted((name for name in x if name.startswith("eq_data")), key=bit)
    if [x[name] for name in eq_data] != sorted(x[name] for name in eq_data):
        faults.append("eq_data out of bit order, lane 0 at the west end")
    centre = (die.xMin() + die.xMax()) / 2
    for name in ("clk_core", "clk_axi"):
        if abs(x[name] - centre) > die.dx() / 20:
            faults.append(f"{name} away from the north centre")
    report.check("pin_order", not faults, "; ".join(faults) or "lanes, eq_data and core clocks in order")


# ======================================================================
# Scan chains
# ======================================================================

def clock_source(iterm):
    # Back from a clock pin through buffers, gates and the functional side of
    # the clock muxes to the port
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        for pin in ("A1", "CLK", "A"):
            term = inst.findITerm(pin)
            if term is not None and term.getNet() is not None:
                net = term.getNet()
                break
        else:
            return None
    return None


def is_lockup(inst):
    return inst.getMaster().getName().startswith(LOCKUP)


def downstream(net, port):
    # Scan inputs, lockup latch inputs and the scan output reached from a
    # net, through any buffers that repair put on it
    inputs, reached, pending = [], False, [net]
    while pending:
        net = pending.pop()
        reached |= any(bterm.getName() == port for bterm in net.getBTerms())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if pin == "SI" or (pin == "D" and is_lockup(inst)):
                inputs.append(term)
            elif inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return inputs, reached


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    lockups = [inst for inst in block.getInsts() if is_lockup(inst)]
    seen = set()
    latched = set()
    lengths = []
    faults = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        elements = []
        reached = False
        while net is not None and len(elements) <= len(flops) + len(lockups):
            inputs, reached = downstream(net, port)
            if len(inputs) > 1:
                faults.append(f"chain {chain} forks after {len(elements)} elements")
            if reached or not inputs:
                break
            elements.append(inputs[0].getInst())
            net = elements[-1].findITerm("Q" if inputs[0].getMTerm().getName() == "D" else "QN").getNet()
        if not reached:
            faults.append(f"chain {chain} does not reach {port}")

        # A change of clock tree between two flops passes through exactly one
        # latch on the launching flop's tree, and a latch sits only there
        members = [inst for inst in elements if not is_lockup(inst)]
        launch, between = None, []
        for inst in elements:
            if is_lockup(inst):
                between.append(inst)
                latched.add(inst.getName())
                continue
            if launch is not None:
                source = clock_source(launch.findITerm("CLK"))
                changed = clock_source(inst.findITerm("CLK")) != source
                if changed and len(between) != 1:
                    faults.append(f"chain {chain} changes tree at {plain(inst.getName())} through {len(between)} latches")
                elif not changed and between:
                    faults.append(f"chain {chain} has a latch within one tree at {plain(inst.getName())}")
                elif between and clock_source(between[0].findITerm("CLK")) != source:
                    faults.append(f"chain {chain} latch {plain(between[0].getName())} is off the launching tree")
            elif between:
                faults.append(f"chain {chain} starts on a latch")
            launch, between = inst, []
        if between:
            faults.append(f"chain {chain} ends on a latch")

        ends = {clock_source(inst.findITerm("CLK")) for inst in members[:1] + members[-1:]}
        if ends != {CHAIN_END_CLOCK}:
            faults.append(f"chain {chain} starts or ends on {sorted(str(clock) for clock in ends)}")
        if members and "/first_stage" in plain(members[-1].getName()):
            faults.append(f"chain {chain} ends on a synchronizer's first stage")
        seen.update(inst.getName() for inst in members)
        lengths.append(len(members))

    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")
    stray = len(lockups) - len(latched)
    if stray:
        faults.append(f"{stray} lockup latches are in no chain")
    report.check("scan_chains", not faults,
                 "; ".join(faults[:6]) or f"{CHAINS} chains, {len(flops)} scan flops, {len(lockups)} lockup latches")

    spread = max(lengths) - min(lengths)
    report.check("scan_balance", spread <= 1, f"lengths {lengths}, at most {spread} apart")


# ======================================================================
# Routing layers
# ======================================================================

def check_layers(report, block, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("layers", (low, high) == SIGNAL_LAYERS,
                 f"signals on {low} to {high}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    supply = {shape.getTechLayer().getName()
              for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    report.check("supply_pins", supply == {SUPPLY_PIN_LAYER},
                 f"supply pins on {sorted(supply) or 'nothing'}, planned {SUPPLY_PIN_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--synth-stat", type=Path)
    parser.add_argument("--pending", type=Path, help="the project's list of open items")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(args.database))
    block = db.getChip().getBlock()
    config = settings(args.config)

    report = Report(pending_items(args.pending))
    check_outline(report, block, config, args.synth_stat)
    check_macros(report, block, config)
    check_keepouts(report, block, config)
    check_pins(report, block)
    check_scan(report, block)
    check_layers(report, block, config)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
