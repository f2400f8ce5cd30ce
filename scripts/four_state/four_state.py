#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py    Icarus four-state reset simulation of the RTL
# ----------------------------------------------------------------------

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Icarus notes these about sensitivity lists and goes on correctly
HARMLESS = ("sorry: constant selects in always_* processes are not fully supported",)


def cannot_run(message):
    print(f"four_state: ERROR, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of tru")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--design", default="design.json",
                        help="design file under the root, whose sources are named from the root")
    parser.add_argument("--out", default="build/checks/four_state", help="output folder")
    parser.add_argument("--replace", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="simulate a copy of FILE with OLD replaced by NEW")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        design = json.loads((root / args.design).read_text())
    except (OSError, ValueError) as error:
        cannot_run(f"{args.design} unreadable: {error}")
    sources = [(root / name).resolve() for name in design["files"]]
    sources += [root / "sim" / "fakeram_256x64.sv", HERE / "kit_cells.v", HERE / "tb_four_state.sv"]

    if args.replace:
        target, old, new = args.replace
        target_path = (root / target).resolve()
        if target_path not in sources:
            cannot_run(f"{target} is not one of the simulated files")
        text = target_path.read_text()
        if text.count(old) != 1:
            cannot_run(f"'{old}' occurs {text.count(old)} times in {target}, not once")
        copy = out / "tampered" / target_path.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(old, new))
        sources[sources.index(target_path)] = copy
        print(f"four_state: simulating {target} with '{old}' replaced by '{new}'")

    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        cannot_run("missing sources: " + " ".join(missing))
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            cannot_run(f"{tool} not found")

    # Compile
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(image), "-s", "tb_four_state"] + [str(path) for path in sources],
        capture_output=True, text=True)
    for line in (compile_run.stdout + compile_run.stderr).splitlines():
        if not any(note in line for note in HARMLESS):
            print(f"iverilog: {line}")
    if compile_run.returncode != 0 or not image.is_file():
        cannot_run(f"iverilog failed with exit code {compile_run.returncode}")

    # Simulate
    log = out / "four_state.log"
    try:
        simulation = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                    timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        cannot_run(f"simulation ran past {args.timeout} s")
    log.write_text(simulation.stdout + simulation.stderr)

    print(f"four_state: RTL of {root} ({len(design['files'])} files from {args.design}), log {log}")
    lines = simulation.stdout.splitlines()
    for line in lines:
        if line.startswith("four_state:") and not line.startswith("four_state: read 0x"):
            print(line)

    passed = "four_state: PASS" in lines
    failed = any(line.startswith("four_state: FAIL") for line in lines)
    if passed and not failed and simulation.returncode == 0:
        sys.exit(0)
    if failed:
        sys.exit(1)
    cannot_run(f"simulation ended without a verdict (exit code {simulation.returncode})")


if __name__ == "__main__":
    main()
