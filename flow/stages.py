#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stages.py    Restart the flow at the first changed stage
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

# Each stage is fed by its own section of flow/config.mk and by the files
# that section names. Its results are the ORFS files with its number.
STAGES = [
    ("synth",     ["Design", "Synthesis"], ["1_1_*", "1_2_*", "clock_period.txt", "mem*.json"], "1_2_yosys.v"),
    ("floorplan", ["Floorplan"],           ["1_synth.*", "2_*"],                               "2_floorplan.odb"),
    ("place",     ["Placement"],           ["3_*"],                                            "3_place.odb"),
    ("cts",       ["Clock tree"],          ["4_*"],                                            "4_cts.odb"),
    ("route",     ["Routing"],             ["5_*", "route.guide", "output_guide.mod", "updated_clks.sdc"], "5_route.odb"),
    ("final",     ["Finishing"],           ["6_*"],                                            "6_final.odb"),
]

RULE = re.compile(r"^# -{20,}$")


def config_sections(path):
    sections = {}
    lines = path.read_text().splitlines()
    title = None
    index = 0
    while index < len(lines):
        if RULE.match(lines[index]) and index + 2 < len(lines) and RULE.match(lines[index + 2]):
            title = lines[index + 1].lstrip("# ").strip()
            sections[title] = []
            index += 3
            continue
        if title is not None:
            sections[title].append(lines[index])
        index += 1
    return sections


def referenced_files(text, root):
    files = []
    for match in re.finditer(r"\$\((TRU_FLOW|TRU_ROOT)\)/([\w./-]+)", text):
        base = root / "flow" if match.group(1) == "TRU_FLOW" else root
        files.append(base / match.group(2))
    return files


def stage_digest(name, titles, sections, root, settings):
    digest = hashlib.sha256()
    text = "\n".join("\n".join(sections.get(title, [])) for title in titles)
    digest.update(text.encode())
    files = referenced_files(text, root)
    if name == "synth":
        # Of the design description, only the RTL list feeds synthesis
        design = json.loads((root / "design.json").read_text())
        digest.update(json.dumps([design["top"], design["files"]]).encode())
        files.extend(root / entry for entry in design["files"])
        for setting in sorted(settings):
            digest.update(setting.encode())
    for path in files:
        digest.update(str(path.relative_to(root)).encode())
        digest.update(path.read_bytes() if path.exists() else b"<missing>")
    return digest.hexdigest()


def results_of(folders, patterns):
    found = set()
    for folder in folders:
        for pattern in patterns:
            found.update(path for path in folder.glob(pattern) if path.is_file())
    return sorted(found, key=lambda path: path.stat().st_mtime_ns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("stage", choices=[stage[0] for stage in STAGES])
    args = parser.parse_args()

    root = args.root.resolve()
    results = args.results
    results.mkdir(parents=True, exist_ok=True)

    # The flow's final report is a target in the log folder, so logs are
    # dated with the results, or the report would run again
    folders = [results] + ([args.logs] if args.logs and args.logs.is_dir() else [])
    sections = config_sections(root / "flow" / "config.mk")
    state_path = results / "stage_inputs.json"
    state = json.loads(state_path.read_text()) if state_path.exists() else {}

    last = [stage[0] for stage in STAGES].index(args.stage)
    stamp = time.time_ns()
    for position, (name, titles, patterns, product) in enumerate(STAGES[: last + 1]):
        digest = stage_digest(name, titles, sections, root, args.setting)
        if state.get(name) == digest and (results / product).exists():
            # Unchanged: date the results after their inputs, in their own order
            for path in results_of(folders, patterns):
                stamp += 1000
                os.utime(path, ns=(stamp, stamp))
            continue

        print(f"stages: {name} changed, restarting there")
        for _, _, later_patterns, _ in STAGES[position:]:
            for path in results_of([results], later_patterns):
                path.unlink()
        if name == "floorplan" and (results / "1_2_yosys.v").exists():
            # The constraints enter at the netlist's database, so synthesis itself stands
            sdc = re.search(r"^export SDC_FILE\s*=\s*\$\(TRU_ROOT\)/(\S+)", "\n".join(sections["Floorplan"]), re.M)
            shutil.copyfile(root / sdc.group(1), results / "1_2_yosys.sdc")
        for later, later_titles, _, _ in STAGES[position : last + 1]:
            state[later] = stage_digest(later, later_titles, sections, root, args.setting)
        for later, _, _, _ in STAGES[last + 1 :]:
            state.pop(later, None)
        break

    state_path.write_text(json.dumps(state, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
