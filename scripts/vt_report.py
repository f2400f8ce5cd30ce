#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_report.py    SLVT share and utilization from the databases
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# Fill, decap and tap cells are left out of the Vt share. Taps stay in the
# utilization, as they take row area like any cell, while fill and decap
# only occupy what is left.
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

CENSUS = r"""
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
puts [format "census core %.6f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "census routed $routed"
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts [format "census master %s %d %.6f %d" $name $count $area [$master isBlock]]
}
puts "census end"
"""


def cannot_run(message):
    print(f"vt_report: ERROR, {message}")
    sys.exit(2)


def census(odb, out):
    """Cell counts and areas of one database, read by OpenROAD."""
    if not Path(odb).is_file():
        cannot_run(f"no database {odb}")
    script = out / "census.tcl"
    script.write_text(CENSUS)
    environment = dict(os.environ, CENSUS_ODB=str(odb))
    try:
        run = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", str(script)],
                             capture_output=True, text=True, env=environment, timeout=900)
    except FileNotFoundError:
        cannot_run("openroad not found")
    except subprocess.TimeoutExpired:
        cannot_run(f"reading {odb} ran past 900 s")
    if run.returncode != 0:
        cannot_run(f"openroad failed on {odb}: {run.stderr.strip() or run.stdout.strip()[-400:]}")

    result = {"masters": {}, "core": None, "routed": None}
    ended = False
    for line in run.stdout.splitlines():
        if not line.startswith("census "):
            continue
        fields = line.split()
        if fields[1] == "core" and len(fields) == 3:
            result["core"] = float(fields[2])
        elif fields[1] == "routed" and len(fields) == 3:
            result["routed"] = fields[2] == "1"
        elif fields[1] == "master" and len(fields) == 6:
            result["masters"][fields[2]] = (int(fields[3]), float(fields[4]), fields[5] == "1")
        elif fields[1] == "end" and len(fields) == 2:
            ended = True
        else:
            cannot_run(f"unparsed line from {odb}: {line}")
    if not ended or result["core"] is None or result["routed"] is None or not result["masters"]:
        cannot_run(f"incomplete census of {odb}")
    return result


def summarize(result):
    """Vt counts and areas of standard cells, and the utilization."""
    counts = Counter()
    areas = Counter()
    fill = 0
    taps = 0
    tap_area = 0.0
    macro_area = 0.0
    for name, (count, area, is_block) in result["masters"].items():
        if is_block:
            macro_area += count * area
            continue
        if FILL.match(name):
            fill += count
            continue
        if TAP.match(name):
            taps += count
            tap_area += count * area
            continue
        match = FLAVOUR.search(name)
        if not match:
            cannot_run(f"standard cell {name} has no Vt suffix")
        counts[match.group(1)] += count
        areas[match.group(1)] += count * area
    cells = sum(counts.values())
    if cells == 0:
        cannot_run("no standard cells counted")
    utilization = 100.0 * (sum(areas.values()) + tap_area + macro_area) / result["core"]
    return {"counts": counts, "areas": areas, "cells": cells, "fill": fill, "taps": taps,
            "utilization": utilization, "macro_area": macro_area, "core": result["core"]}


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of tru")
    parser.add_argument("--start", required=True, help="database at the start (floorplan or placed)")
    parser.add_argument("--end", required=True, help="database at the end (routed)")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="bound on the SLVT share, percent")
    parser.add_argument("--out", default="build/checks/vt_report", help="scratch folder")
    parser.add_argument("--dry-run", action="store_true", help="accept an end database that is not routed")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = census(args.start, out)
    end = census(args.end, out)
    if not end["routed"] and not args.dry_run:
        cannot_run(f"the end database {args.end} is not routed")
    first = summarize(start)
    last = summarize(end)

    print(f"vt_report: start database {args.start}" + ("" if not start["routed"] else " (routed)"))
    print(f"vt_report: end database   {args.end}" + ("" if end["routed"] else " (NOT ROUTED, DRY RUN)"))
    print("vt_report: Vt shares count standard cells, without fill (FILLER*, FILLERxp5*), decap (DECAP*),")
    print("vt_report: taps (TAPCELL*) and the SRAM macros. Utilization is standard cells, taps and macros over the core.")
    print()
    print(f"{'figure':<28} {'start':>12} {'end':>12} {'bound':>8}  verdict")
    failures = 0
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM Vt")):
        share_start = 100.0 * first["counts"][flavour] / first["cells"]
        share_end = 100.0 * last["counts"][flavour] / last["cells"]
        bound = ""
        verdict = ""
        if flavour == "SL":
            bound = f"{args.slvt_max:.1f}"
            verdict = "OVER" if share_end > args.slvt_max else "ok"
            failures += share_end > args.slvt_max
        print(f"{label + ' cells, % of count':<28} {share_start:>12.2f} {share_end:>12.2f} {bound:>8}  {verdict}")
    for flavour, label in (("L", "LVT"), ("SL", "SLVT")):
        share_start = 100.0 * first["areas"][flavour] / sum(first["areas"].values())
        share_end = 100.0 * last["areas"][flavour] / sum(last["areas"].values())
        print(f"{label + ' cells, % of area':<28} {share_start:>12.2f} {share_end:>12.2f}")
    print(f"{'standard cells':<28} {first['cells']:>12d} {last['cells']:>12d}")
    print(f"{'fill and decap cells':<28} {first['fill']:>12d} {last['fill']:>12d}")
    print(f"{'tap cells':<28} {first['taps']:>12d} {last['taps']:>12d}")
    print(f"{'core area, um2':<28} {first['core']:>12.1f} {last['core']:>12.1f}")
    print(f"{'macro area, um2':<28} {first['macro_area']:>12.1f} {last['macro_area']:>12.1f}")
    print(f"{'utilization, %':<28} {first['utilization']:>12.2f} {last['utilization']:>12.2f}")
    print()
    if failures:
        print(f"vt_report: FAIL, {failures} items over their bound")
        sys.exit(1)
    print("vt_report: PASS" + ("" if end["routed"] else " (DRY RUN, the end database is not routed)"))


if __name__ == "__main__":
    main()
