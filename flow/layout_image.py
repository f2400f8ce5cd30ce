#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_image.py    Placement picture, cells coloured by unit
# ----------------------------------------------------------------------

import argparse
import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    # The database module lives in OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

# Units by the start of their instance path, and their colours
UNITS = [
    ("g_lane[", (230, 57, 70)),
    ("u_deskew", (244, 162, 97)),
    ("u_mixer", (233, 196, 106)),
    ("u_decimator", (188, 108, 37)),
    ("u_phase_detector", (138, 177, 125)),
    ("u_loop_filter", (56, 102, 65)),
    ("u_nco", (42, 157, 143)),
    ("u_bandwidth_select", (120, 220, 200)),
    ("u_residual_input", (20, 33, 61)),
    ("u_delay_line", (69, 123, 157)),
    ("u_phasor", (155, 93, 229)),
    ("u_derotator", (241, 91, 181)),
    ("u_registers", (0, 187, 249)),
    ("u_axi_slave", (0, 100, 200)),
]
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
SRAM = (60, 60, 60)
PIN = (0, 0, 0)
REGION = (200, 0, 0)

# Against a start database: new, resized and unchanged cells
NEW = (220, 0, 0)
RESIZED = (255, 150, 0)
KEPT = (200, 200, 200)


# 5 x 7 glyphs of the legend, one row of five bits per line
GLYPHS = {
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 11110 10001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01111 10001 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 10001 10001 01111 00001 10001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    "_": "00000 00000 00000 00000 00000 00000 11111", "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110", " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def fill(self, x1, y1, x2, y2, colour):
        x1, x2 = max(0, int(x1)), min(self.width, max(int(x1) + 1, int(x2)))
        y1, y2 = max(0, int(y1)), min(self.height, max(int(y1) + 1, int(y2)))
        row = bytes(colour) * (x2 - x1)
        for y in range(self.height - y2, self.height - y1):
            start = 3 * (y * self.width + x1)
            self.pixels[start:start + len(row)] = row

    def outline(self, x1, y1, x2, y2, colour, thickness=2):
        self.fill(x1, y1, x2, y1 + thickness, colour)
        self.fill(x1, y2 - thickness, x2, y2, colour)
        self.fill(x1, y1, x1 + thickness, y2, colour)
        self.fill(x2 - thickness, y1, x2, y2, colour)

    # Text from its top left corner, in pixels from the top of the picture
    def text(self, x, top, string, colour, size=2):
        for char in string:
            rows = GLYPHS.get(char, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        y = self.height - top - (row + 1) * size
                        self.fill(x + column * size, y, x + (column + 1) * size, y + size, colour)
            x += 6 * size

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--start", help="database of an ECO's start, whose new and resized cells are marked")
    args = parser.parse_args()

    start = None
    if args.start:
        start_block = odb.read_db(odb.dbDatabase.create(), args.start).getChip().getBlock()
        start = {inst.getName(): inst.getMaster().getName() for inst in start_block.getInsts()}

    db = odb.read_db(odb.dbDatabase.create(), args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = args.scale / dbu
    die = block.getDieArea()
    legend_width = 260
    canvas = Canvas(int(die.dx() * scale) + 1 + legend_width, int(die.dy() * scale) + 1)

    def box(rect, colour):
        canvas.fill(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale, colour)

    box(block.getCoreArea(), CORE)
    marked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box(inst.getBBox(), SRAM)
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP") and start is None:
            box(inst.getBBox(), colour_of(inst.getName()))
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            name = inst.getName()
            changed = name not in start or start[name] != master.getName()
            colour = NEW if name not in start else RESIZED if changed else KEPT
            if changed:
                marked.append((inst.getBBox(), colour))
            else:
                box(inst.getBBox(), colour)

    # Changed cells are drawn last, one pixel larger, so that they show
    for rect, colour in marked:
        canvas.fill(rect.xMin() * scale - 1, rect.yMin() * scale - 1, rect.xMax() * scale + 1, rect.yMax() * scale + 1, colour)

    for region in block.getRegions() if start is None else []:
        for rect in region.getBoundaries():
            canvas.outline(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale, REGION)

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            rect = bpin.getBBox()
            x, y = (rect.xMin() + rect.xMax()) / 2 * scale, (rect.yMin() + rect.yMax()) / 2 * scale
            canvas.fill(x - 1, y - 3, x + 2, y + 3, PIN)

    # Legend beside the die
    left = int(die.dx() * scale) + 20
    if start is None:
        entries = [(prefix.rstrip("["), colour) for prefix, colour in UNITS]
        entries += [("other", OTHER), ("sram", SRAM), ("region", REGION)]
    else:
        entries = [("new", NEW), ("resized", RESIZED), ("kept", KEPT), ("sram", SRAM)]
    for row, (label, colour) in enumerate(entries):
        top = 20 + 28 * row
        if label == "region":
            canvas.outline(left, canvas.height - top - 16, left + 24, canvas.height - top, colour)
        else:
            canvas.fill(left, canvas.height - top - 16, left + 24, canvas.height - top, colour)
        canvas.text(left + 34, top + 1, label.replace("g_lane", "lanes").removeprefix("u_"), TEXT)

    canvas.write_png(args.png)
    print(f"layout_image: {args.png}, {canvas.width} x {canvas.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
