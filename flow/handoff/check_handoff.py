#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py    Completeness and consistency of the hand-off views
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
VIEWS = (["tru.gds", "tru.lef", "tru.v", "tru.pg.v", "tru_pins.csv"]
         + [f"tru_{mode}.sdc" for mode in MODES]
         + [f"tru_{corner}.lib" for corner in CORNERS]
         + [f"tru_{corner}.spef" for corner in CORNERS])
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
CLOCKS = ["clk_core", "clk_axi", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
SRAM = "fakeram_256x64"
SLACK_TOLERANCE_PS = 0.01

problems = []


def problem(text):
    problems.append(text)
    print(f"  {text}")


def expand(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def overlaps(one, other):
    return (min(one[2], other[2]) > max(one[0], other[0])
            and min(one[3], other[3]) > max(one[1], other[1]))


def covers(one, other, slack=1e-6):
    return (one[0] <= other[0] + slack and one[1] <= other[1] + slack
            and one[2] >= other[2] - slack and one[3] >= other[3] - slack)


# ======================================================================
# Port lists of each view
# ======================================================================

def lef_view(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append([float(value) for value in words[1:5]])
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    return pins, obstructions, (float(size.group(1)), float(size.group(2))) if size else None


def verilog_ports(path):
    text = open(path).read()
    module = re.search(r"^module tru\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        names = expand(name, int(high), int(low)) if high else [name]
        for bit in names:
            ports[bit] = direction
    return ports


def liberty_view(path):
    text = open(path).read()
    library = re.search(r'^library \((\S+)\)', text, re.M)
    types = {}
    for name, body in re.findall(r'^\s*type \("?(\w+)"?\) \{(.*?)\}', text, re.M | re.S):
        high = re.search(r"bit_from : (\d+);", body)
        low = re.search(r"bit_to : (\d+);", body)
        types[name] = (int(high.group(1)), int(low.group(1)))
    ports = {}
    supplies = set(re.findall(r'^\s*pg_pin\s*\("?(\w+)"?\)', text, re.M))
    for kind, name, body in re.findall(r'^    (pin|bus)\("?([\w\[\]]+)"?\) \{(.*?)^    \}', text, re.M | re.S):
        direction = re.search(r"^\s*direction : (\w+);", body, re.M).group(1)
        if kind == "pin":
            ports[name] = direction
        else:
            bus_type = re.search(r"bus_type : \"?(\w+)\"?;", body).group(1)
            for bit in expand(name, *types[bus_type]):
                ports[bit] = direction
    trees = {}
    for name, body in re.findall(r'^    pin\("?(\w+)"?\) \{(.*?)^    \}', text, re.M | re.S):
        tree = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\)",
                         body)
        if tree:
            trees[name] = float(tree.group(1))
    return library.group(1) if library else None, ports, supplies, trees


def spef_ports(path):
    ports = {}
    reading = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*PORTS"):
                reading = True
                continue
            if reading and line.startswith("*D_NET"):
                break
            if reading and line.strip():
                name, direction = line.split()[:2]
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[direction]
    design = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN"):
                design = line.split()[1].strip('"')
                break
    return design, ports


def compare(reference, reference_name, other, other_name):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    differ = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if missing:
        problem(f"{other_name} lacks {len(missing)} port(s) of {reference_name}: {' '.join(missing[:8])}")
    if extra:
        problem(f"{other_name} has {len(extra)} port(s) that {reference_name} lacks: {' '.join(extra[:8])}")
    if differ:
        problem(f"{other_name} gives {len(differ)} port(s) another direction than {reference_name}: "
                f"{' '.join(differ[:8])}")


# ======================================================================
# Checks
# ======================================================================

def check_files(views):
    present = True
    for name in VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            problem(f"{name} is missing")
            present = False
        elif os.path.getsize(path) == 0:
            problem(f"{name} is empty")
            present = False
    return present


def check_abstract(pins, obstructions, size, outline):
    die, core = outline["die"], outline["core"]
    if size is None or abs(size[0] - die[2]) > 1e-3 or abs(size[1] - die[3]) > 1e-3:
        problem(f"tru.lef: size {size} is not the die {die[2]} by {die[3]}")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            problem(f"tru.lef: no supply pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER] or len(pin["shapes"]) < 2:
            problem(f"tru.lef: {name} is USE {pin['use']} on {layers} with {len(pin['shapes'])} straps, "
                    f"not USE {use} straps on {SUPPLY_LAYER}")

    if sorted(obstructions) != sorted(BLOCKED_LAYERS):
        problem(f"tru.lef: obstructions on {sorted(obstructions)}, not on {BLOCKED_LAYERS}")
    for layer in BLOCKED_LAYERS:
        if not any(covers(rect, core) for rect in obstructions.get(layer, [])):
            problem(f"tru.lef: the core is not closed on {layer}")

    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problem(f"tru.lef: {name} is on {layer}")
            if not (rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]):
                problem(f"tru.lef: {name} does not touch the die edge")
            if any(overlaps(rect, hole) for hole in obstructions.get(layer, [])):
                problem(f"tru.lef: an obstruction covers {name}")


def check_pin_order(rows, pins):
    edges = {}
    for row in rows:
        edges.setdefault(row["edge"], []).append(row)
        pin = pins.get(row["pin"])
        if pin is None:
            continue
        layer, rect = pin["shapes"][0]
        x, y = float(row["x_um"]), float(row["y_um"])
        if row["layer"] != layer or not (rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]):
            problem(f"tru_pins.csv: {row['pin']} at {row['layer']} {x} {y} is not on its LEF pin")
    for edge, members in edges.items():
        if edge not in ("north", "east", "south", "west"):
            problem(f"tru_pins.csv: unknown edge {edge}")
            continue
        axis = "x_um" if edge in ("north", "south") else "y_um"
        orders = [int(row["order"]) for row in members]
        places = [float(row[axis]) for row in sorted(members, key=lambda row: int(row["order"]))]
        if sorted(orders) != list(range(1, len(members) + 1)) or places != sorted(places):
            problem(f"tru_pins.csv: the {edge} edge is not numbered 1 to {len(members)} along the edge")


def port_patterns(code):
    """The names given to get_ports, as expressions; a variable matches anything."""
    patterns = []
    for start in [match.end() for match in re.finditer(r"\[get_ports\s+", code)]:
        if code[start] == "{":
            words = code[start + 1:code.index("}", start)]
        else:
            depth, end = 1, start
            while depth:
                depth += {"[": 1, "]": -1}.get(code[end], 0)
                end += 1
            words = code[start:end - 1]
        for word in words.split():
            parts = re.split(r"(\$\{?\w+\}?|\*)", word.replace("\\", ""))
            patterns.append(re.compile("".join(".*" if part == "*" or part.startswith("$") else re.escape(part)
                                               for part in parts)))
    return patterns


def check_constraints(views, work, ports):
    for mode in MODES:
        name = f"tru_{mode}.sdc"
        text = open(os.path.join(views, name)).read()
        code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "reference_pin", "clock_tree_built"):
            if re.search(rf"\b{word}\b", code):
                problem(f"{name}: still uses {word}")
        if "set_driving_cell" not in code:
            problem(f"{name}: no set_driving_cell")
        for pattern in port_patterns(code):
            if not any(pattern.fullmatch(port) for port in ports):
                problem(f"{name}: get_ports {pattern.pattern} matches no port")

        # Slack under the hand-off constraints against the project's own
        for corner in CORNERS:
            try:
                project = json.load(open(os.path.join(work, f"arrival_{mode}_{corner}.json")))["slack"]
                handoff = json.load(open(os.path.join(work, f"slack_{mode}_{corner}.json")))["slack"]
            except (OSError, ValueError, KeyError) as error:
                problem(f"{name}: no slack record at {corner} ({error})")
                continue
            for key in ("setup", "hold"):
                if abs(project[key] - handoff.get(key, float("inf"))) > SLACK_TOLERANCE_PS:
                    problem(f"{name}: worst {key} slack at {corner} is {handoff.get(key)} ps, "
                            f"the project's constraints give {project[key]} ps")
            untimed = sorted(port for port, times in project["ports"].items()
                             if ports.get(port) == "input" and None in times)
            if untimed:
                problem(f"{name}: at {corner}, {len(untimed)} input(s) have no arrival: {' '.join(untimed[:8])}")
            differ = []
            for port, times in project["ports"].items():
                other = handoff["ports"].get(port)
                if other is None or any((one is None) != (two is None) or
                                        (one is not None and abs(one - two) > SLACK_TOLERANCE_PS)
                                        for one, two in zip(times, other)):
                    differ.append(port)
            if differ:
                problem(f"{name}: at {corner}, {len(differ)} port(s) are timed otherwise than by the "
                        f"project's constraints: {' '.join(differ[:8])}")
            print(f"  {name} at {corner}: setup {handoff.get('setup')} ps, hold {handoff.get('hold')} ps, "
                  f"{len(project['ports'])} port times compared with the project's constraints")


def check_models(views, ports):
    trees = {}
    for corner in CORNERS:
        name = f"tru_{corner}.lib"
        library, model, supplies, trees[corner] = liberty_view(os.path.join(views, name))
        if library != f"tru_{corner}":
            problem(f"{name}: library {library}, not tru_{corner}")
        compare(ports, "tru.v", model, name)
        if supplies != set(SUPPLIES):
            problem(f"{name}: supply pins {sorted(supplies)}")
        for clock in CLOCKS:
            if clock not in trees[corner]:
                problem(f"{name}: {clock} has no clock tree arc")
    for clock in CLOCKS:
        slow, fast = trees["SS"].get(clock), trees["FF"].get(clock)
        if slow is not None and fast is not None and fast >= slow:
            problem(f"tru_FF.lib: {clock} tree {fast} ps is not faster than at SS ({slow} ps)")
    if all(clock in trees[corner] for corner in CORNERS for clock in ("clk_core",)):
        print(f"  clk_core latest tree arc: {trees['SS']['clk_core']} ps at SS, {trees['FF']['clk_core']} ps at FF")


def check_layout(views, gds, outline, netlist):
    copy = os.path.join(views, "tru.gds")
    digests = []
    for path in (gds, copy):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        digests.append(digest.hexdigest())
    if digests[0] != digests[1]:
        problem("tru.gds differs from the flow's 6_final.gds")

    try:
        import klayout.db as db
    except ImportError:
        problem("tru.gds: KLayout's Python module is not available, so the layout was not read")
        return
    layout = db.Layout()
    layout.read(copy)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tru"]:
        problem(f"tru.gds: top cells {tops}, not tru")
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    die = outline["die"]
    if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != die:
        problem(f"tru.gds: extent {box} is not the die {die}")

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
    srams = len(re.findall(rf"^\s*{SRAM}\s", open(netlist).read(), re.M))
    if placed.get(SRAM, 0) != srams or srams == 0:
        problem(f"tru.gds: {placed.get(SRAM, 0)} {SRAM} placed, the netlist has {srams}")

    # The kit has no layout for its SRAM, which the flow lets stand empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != SRAM)
    if empty:
        problem(f"tru.gds: empty cells {' '.join(empty[:8])}")
    print(f"  tru.gds: top tru, {box.width():.2f} by {box.height():.2f} um, {srams} {SRAM} "
          f"(empty in the kit), {len(placed)} cell types placed")


def check_tools(views, variables):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_views.tcl")
    environment = dict(os.environ, HANDOFF_VARS=variables, HANDOFF_DIR=views)
    try:
        result = subprocess.run(["timeout", "600", "openroad", "-no_splash", "-threads", "2", "-exit", script],
                                env=environment, capture_output=True, text=True)
    except OSError as error:
        problem(f"openroad could not be started ({error})")
        return
    if result.returncode != 0 or "read_views: done" not in result.stdout:
        lines = (result.stdout + result.stderr).strip().splitlines()[-3:]
        problem(f"openroad did not read the LEF and Liberty views: {' | '.join(lines)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--gds", required=True, help="the flow's GDS that tru.gds copies")
    parser.add_argument("--vars", required=True, help="the flow's settings, for the technology LEF")
    args = parser.parse_args()

    print(f"handoff_check: views in {args.views}")
    if check_files(args.views):
        outline = json.load(open(os.path.join(args.work, "outline.json")))
        pins, obstructions, size = lef_view(os.path.join(args.views, "tru.lef"))
        lef = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
        netlist = verilog_ports(os.path.join(args.views, "tru.v"))
        powered = verilog_ports(os.path.join(args.views, "tru.pg.v"))
        rows = list(csv.DictReader(open(os.path.join(args.views, "tru_pins.csv"))))
        order = {row["pin"]: row["direction"] for row in rows}

        if netlist is None or powered is None:
            problem("tru.v or tru.pg.v has no module tru")
        else:
            compare(netlist, "tru.v", lef, "tru.lef")
            compare(netlist, "tru.v", order, "tru_pins.csv")
            compare(dict(netlist, **{name: "inout" for name in SUPPLIES}), "tru.v and the supplies",
                    powered, "tru.pg.v")
            for corner in CORNERS:
                design, ports = spef_ports(os.path.join(args.views, f"tru_{corner}.spef"))
                if design != "tru":
                    problem(f"tru_{corner}.spef: design {design}")
                compare(netlist, "tru.v", ports, f"tru_{corner}.spef")
            check_models(args.views, netlist)
            check_constraints(args.views, args.work, netlist)
            print(f"  ports: {len(netlist)} signal ports and {len(SUPPLIES)} supplies in every view")

        check_abstract(pins, obstructions, size, outline)
        check_pin_order(rows, pins)
        check_layout(args.views, args.gds, outline, os.path.join(args.views, "tru.v"))
        check_tools(args.views, args.vars)

    if problems:
        print(f"handoff_check: FAIL, {len(problems)} problem(s), the first: {problems[0]}")
        sys.exit(1)
    print(f"handoff_check: PASS, {len(VIEWS)} views agree")


if __name__ == "__main__":
    main()
