#!/usr/bin/env python3
# ----------------------------------------------------------------------
# size_outline.py    Die outline from the synthesized area
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
CORE_MARGIN = 2.160

# The SRAM row (four pairs of 16.72 um SRAMs around 10 um channels) plus room
# for a column of cells at each end
MINIMUM_WIDTH = 185.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", type=Path, help="Yosys synth_stat.txt")
    parser.add_argument("--utilization", type=float, default=0.53)
    args = parser.parse_args()

    text = args.stat.read_text()
    total = float(re.search(r"Chip area for top module '\\tru': ([\d.]+)", text).group(1))

    # Cells and macros over the core, in a 2:1 die
    core_area = total / args.utilization
    best = None
    for rows in range(100, 800):
        die_height = 2 * CORE_MARGIN + rows * ROW_HEIGHT
        die_width = 2 * die_height
        sites = math.floor((die_width - 2 * CORE_MARGIN) / SITE_WIDTH)
        area = rows * ROW_HEIGHT * sites * SITE_WIDTH
        if best is None or abs(area - core_area) < abs(best[3] - core_area):
            best = (rows, sites, die_height, area)
    rows, sites, die_height, area = best
    die_width = 2 * die_height
    core_right = CORE_MARGIN + sites * SITE_WIDTH
    core_top = CORE_MARGIN + rows * ROW_HEIGHT

    print(f"# cells and macros {total:.1f} um2, core {area:.1f} um2, "
          f"utilization {100 * total / area:.1f}%")
    print(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {core_right:.3f} {core_top:.3f}")
    if die_width < MINIMUM_WIDTH:
        print(f"die width {die_width:.1f} um is below the SRAM row's {MINIMUM_WIDTH} um", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
