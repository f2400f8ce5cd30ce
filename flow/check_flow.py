#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flow.py    Continuous-integration gate on the placed design
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Timer messages for a constraint whose objects are not found
UNMATCHED = re.compile(r"\[WARNING STA-(0101|0349|0350|0351|0352|0353|0361|0363|0366|0471|0472|0473)\].*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", type=Path, required=True)
    parser.add_argument("--vars", type=Path, required=True, help="ORFS vars.tcl of the run")
    parser.add_argument("--placed", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="where this check writes its session log")
    args = parser.parse_args()

    failures = []

    # The flow's own sessions, from the netlist's database to placement
    for log in sorted(args.logs.glob("[123]_*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{log.name}: {line.strip()}")

    # A fresh session on the placed database
    environment = dict(os.environ, TRU_VARS=str(args.vars.resolve()), TRU_PLACED=str(args.placed.resolve()),
                       TRU_CHECK_SDC=str(args.sdc.resolve()), FLOW_HOME=str(args.flow_home),
                       SCRIPTS_DIR=str(args.flow_home / "scripts"))
    script = Path(__file__).with_name("check_placed.tcl")
    session = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(script)],
                             cwd=args.flow_home, env=environment, capture_output=True, text=True)
    output = session.stdout + session.stderr
    args.log.write_text(output)
    if session.returncode:
        failures.append(f"check session stopped with exit {session.returncode}, see {args.log}")

    for line in output.splitlines():
        if UNMATCHED.search(line):
            failures.append(f"constraints: {line.strip()}")
        match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", line)
        if match and int(match.group(1)):
            failures.append(f"constraints: {match.group(1)} unconstrained endpoints")
        if re.search(r"check_placed: macro .* (not fixed|leaves|off the|overlaps)", line):
            failures.append(line.strip())
        if re.search(r"check_placed: supply pin .* unconnected", line):
            failures.append(line.strip())
        if re.search(r"\[(ERROR|WARNING) PSM-\d+\].*(nconnected|floating|not connected)", line):
            failures.append(f"supplies: {line.strip()}")

    if not re.search(r"check_placed: \d+ supply pins unconnected", output):
        failures.append("the check session did not reach its checks")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    print(f"check_flow: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
