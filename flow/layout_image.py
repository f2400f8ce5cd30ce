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
    ("u_decimator", (233, 196, 106)),
    ("u_phase_detector", (138, 177, 125)),
    ("u_loop_filter", (138, 177, 125)),
    ("u_bandwidth_select", (42, 157, 143)),
    ("u_nco", (42, 157, 143)),
    ("u_residual_input", (42, 157, 143)),
    ("u_delay_line", (69, 123, 157)),
    ("u_phasor", (155, 93, 229)),
    ("u_derotator", (241, 91, 181)),
    ("u_registers", (0, 187, 249)),
    ("u_axi_slave", (0, 187, 249)),
]
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
SRAM = (60, 60, 60)
PIN = (0, 0, 0)
REGION = (200, 0, 0)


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
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    scale = args.scale / dbu
    die = block.getDieArea()
    canvas = Canvas(int(die.dx() * scale) + 1, int(die.dy() * scale) + 1)

    def box(rect, colour):
        canvas.fill(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale, colour)

    box(block.getCoreArea(), CORE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box(inst.getBBox(), SRAM)
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            box(inst.getBBox(), colour_of(inst.getName()))

    for region in block.getRegions():
        for rect in region.getBoundaries():
            canvas.outline(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale, REGION)

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            rect = bpin.getBBox()
            x, y = (rect.xMin() + rect.xMax()) / 2 * scale, (rect.yMin() + rect.yMax()) / 2 * scale
            canvas.fill(x - 1, y - 3, x + 2, y + 3, PIN)

    canvas.write_png(args.png)
    print(f"layout_image: {args.png}, {canvas.width} x {canvas.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
