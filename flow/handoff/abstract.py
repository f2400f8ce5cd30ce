#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract.py    Obstructions of the block's LEF abstract
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

# M8 holds the block's own straps under its M9 supply pins, so it is
# closed as well, and the top reaches the block's grid on M9 only
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]


def inside(rect, area):
    return (rect[0] >= area[0] and rect[1] >= area[1]
            and rect[2] <= area[2] and rect[3] <= area[3])


def overlaps(one, other):
    return (min(one[2], other[2]) > max(one[0], other[0])
            and min(one[3], other[3]) > max(one[1], other[1]))


def subtract(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    parts = [[x0, y0, hole[0], y1], [hole[2], y0, x1, y1],
             [max(x0, hole[0]), y0, min(x1, hole[2]), hole[1]],
             [max(x0, hole[0]), hole[3], min(x1, hole[2]), y1]]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.raw).read()
    core = json.load(open(args.outline))["core"]

    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit("abstract: the raw abstract has no obstructions")

    # Signal pins, which no obstruction may cover
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "USE SIGNAL" not in body:
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append([float(value) for value in words[1:5]])

    # Wires of the block in the margin between core and die. Those of a
    # pin's own net overlap the pin, and only their part beyond it is kept.
    margin = {layer: [] for layer in BLOCKED_LAYERS}
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in margin:
            rect = [float(value) for value in words[1:5]]
            if inside(rect, core):
                continue
            parts = [rect]
            for hole in pins.get(layer, []):
                parts = [piece for part in parts for piece in subtract(part, hole)]
            margin[layer].extend(parts)

    obstructions = ["  OBS\n"]
    for layer in BLOCKED_LAYERS:
        obstructions.append(f"    LAYER {layer} ;\n")
        for rect in [core] + margin[layer]:
            obstructions.append("      RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*rect))
    obstructions.append("  END\n")

    with open(args.out, "w") as out:
        out.write(text[:match.start()] + "".join(obstructions) + text[match.end():])

    counts = ", ".join(f"{layer} {len(margin[layer])}" for layer in BLOCKED_LAYERS)
    print(f"abstract: core closed on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}; margin wires {counts}")


if __name__ == "__main__":
    main()
