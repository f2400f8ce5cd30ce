#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_design.py    Design description of the ECO 1 sources
# ----------------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="design.json of the patched copy, read from the project root")
parser.add_argument("--design", type=Path, required=True, help="the frozen design.json")
parser.add_argument("--copy", required=True, help="the patched copy, relative to the project root")
parser.add_argument("--output", type=Path, required=True)
arguments = parser.parse_args()

design = json.loads(arguments.design.read_text())
copy = arguments.copy.rstrip("/")


def moved(paths):
    return [f"{copy}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])

# The bench runs from the project root, where tests/cases holds the frozen
# release's cases, so each run names the copy's own
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases/" for run in bench["plusargs"]]

arguments.output.write_text(json.dumps(design, indent=2) + "\n")
