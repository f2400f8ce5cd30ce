#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate_axi_slave.py    Case-label mutant of the AXI slave
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Statements of address_taken inside the transfer state process
REMOVED = [
    "            address_taken  <= 1'b0;\n",
    "                        address_taken <= take_address;\n",
    "                    if (take_address) begin\n"
    "                        address_taken <= 1'b1;\n"
    "                    end\n",
    "                        address_taken <= 1'b0;\n",
]

ANCHOR = """    // ------------------------------------------------------------------
    // Ready pulses
    // ------------------------------------------------------------------
"""

# The case items of address_taken are tested in the order of the mux tree
# that pmuxtree builds from their $pmux (WRITE, then COLLECT, then IDLE), so
# that a mutated label that matches a second state resolves as in the
# mutant netlist.
BLOCK = """    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_taken <= 1'b0;
        end else if (state == {write}) begin
            if (write_done) begin
                address_taken <= 1'b0;
            end
        end else if (state == {collect}) begin
            if (take_address) begin
                address_taken <= 1'b1;
            end
        end else if (state == {idle}) begin
            if (!take_read && (take_address || take_data)) begin
                address_taken <= take_address;
            end
        end
    end

"""

# The same label mutated in the netlist of the original, as the sign-off
# draw does it, which the patched copy must match
MATCH = """read_slang {rtl} --top tru_axi_slave
proc
opt_expr -mux_undef -mux_bool
opt_clean

select -set label w:address_taken %ci2 %ci*:-$dff t:$eq %i {body} %i
select -assert-count 1 @label
rename -enumerate -pattern drawn_label_% @label
{mutate}
pmuxtree
rename tru_axi_slave gold

read_slang {mutant} --top {module}
proc
opt_expr -mux_undef -mux_bool
opt_clean
rename {module} gate

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct
equiv_status -assert
"""


def fail(message):
    sys.stderr.write(f"mutate_axi_slave: {message}\n")
    sys.exit(1)


def label_expression(label, target, bit):
    if label != target:
        return label
    return f"state_t'({label} ^ 2'd{1 << bit})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--label", required=True, choices=["COLLECT", "WRITE"])
    parser.add_argument("--bit", required=True, type=int, choices=[0, 1])
    parser.add_argument("--module", default="tru_axi_slave_mutant")
    parser.add_argument("--output", required=True)
    parser.add_argument("--match", required=True)
    args = parser.parse_args()

    rtl = Path(args.rtl)
    text = rtl.read_text()

    # Source lines of the mutated case item, up to the next item
    items = [n for n, line in enumerate(text.splitlines(), 1) if line.strip().endswith(": begin")]
    lines = [n for n in items if text.splitlines()[n - 1].strip() == f"{args.label}: begin"]
    if len(lines) != 1 or lines[0] == items[-1]:
        fail(f"case item '{args.label}: begin' not found once")
    first = lines[0]
    last = items[items.index(first) + 1]
    body = " ".join(f"a:src=*tru_axi_slave.sv:{n}.*" + (" %u" if n > first else "") for n in range(first, last))

    # Module name
    header = "module tru_axi_slave ("
    if text.count(header) != 1:
        fail("module header not found")
    text = text.replace(header, f"module {args.module} (")

    # address_taken leaves the shared process
    for statement in REMOVED:
        if text.count(statement) < 1:
            fail(f"statement not found: {statement.strip()}")
        text = text.replace(statement, "", 1)
    if "address_taken <=" in text:
        fail("address_taken is still assigned in the transfer state process")

    # Its own process, with the mutated label
    if text.count(ANCHOR) != 1:
        fail("ready pulse section not found")
    block = BLOCK.format(
        idle=label_expression("IDLE", args.label, args.bit),
        collect=label_expression("COLLECT", args.label, args.bit),
        write=label_expression("WRITE", args.label, args.bit),
    )
    text = text.replace(ANCHOR, block + ANCHOR)

    Path(args.output).write_text(text)

    # Equivalence with the same mutation applied to the netlist
    mutate = f"mutate -mode inv -module tru_axi_slave -cell drawn_label_0 -port B -portbit {args.bit}"
    Path(args.match).write_text(MATCH.format(
        rtl=rtl.resolve(),
        body=body,
        mutate=mutate,
        mutant=Path(args.output).resolve(),
        module=args.module,
    ))


if __name__ == "__main__":
    main()
