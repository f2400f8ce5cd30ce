#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty.py    Supply pins of the block's Liberty model
# ----------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.raw).read()

    # write_timing_model gives VDD and VSS as signal inputs of 0 fF, which
    # a top would read as two more ports. They become supply pins, with
    # the corner's voltage from the model's own nom_voltage.
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        sys.exit("liberty: the model has no nom_voltage")
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if kind == 'primary_power' else '0'});\n"
                   for name, kind in SUPPLIES.items())
    text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]

    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}' % name, re.M)
        text, count = pattern.subn(lambda match: (f'{match.group(1)}pg_pin("{name}") {{\n'
                                                  f'{match.group(1)}  voltage_name : {name};\n'
                                                  f'{match.group(1)}  pg_type : {kind};\n'
                                                  f'{match.group(1)}}}'), text)
        if count != 1:
            sys.exit(f"liberty: {name} found {count} times as a plain input pin")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"liberty: {args.out.rsplit('/', 1)[-1]} with supply pins {', '.join(SUPPLIES)} at {voltage.group(1)} V")


if __name__ == "__main__":
    main()
