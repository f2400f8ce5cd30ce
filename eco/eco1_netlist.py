#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_netlist.py    Netlist edit of one unit for the ECO stage
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Compare one unit's cells in the base and the resynthesized netlist "
                "and write the edit as Tcl for eco/eco1_stage.tcl")
parser.add_argument("--base", type=Path, required=True, help="synthesized netlist of the routed database")
parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--instance", required=True, help="instance of the unit in the top module")
parser.add_argument("--top", default="tru")
parser.add_argument("--output", type=Path, required=True)
arguments = parser.parse_args()

REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^BUF")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)


def fail(message):
    sys.exit(f"eco1_netlist: {message}")


# ======================================================================
# Structural Verilog as written by Yosys
# ======================================================================

def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    result = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read the netlist near: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = {}
        self.assigns = []


def bits_of(module, name):
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse(path):
    stream = tokens(path.read_text())
    modules = {}
    index = 0

    def take(expected=None):
        nonlocal index
        kind, value = stream[index]
        if expected is not None and value != expected:
            fail(f"{path}: expected {expected!r}, read {value!r}")
        index += 1
        return value

    def peek():
        return stream[index][1]

    def reference(module):
        # One signal: a name, a bit of it, a constant or a concatenation
        kind, value = stream[index]
        if value == "{":
            take("{")
            parts = []
            while True:
                parts.extend(reference(module))
                if take() == "}":
                    return parts
        if kind == "constant":
            take()
            return [value]
        name = take()
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if module is not None:
            return bits_of(module, name)
        return [name]

    while index < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        take("(")
        while peek() != ")":
            value = take()
            if value != ",":
                module.ports.append(value)
        take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "reg"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width is not None:
                        module.width[name] = width
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference(module)
                take("=")
                right = reference(module)
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                master = word
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    signal = reference(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                    pins[pin] = signal
                take(")")
                take(";")
                module.cells[name] = (master, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


def unit_of(path):
    modules = parse(path)
    if arguments.top not in modules:
        fail(f"{path}: no module {arguments.top}")
    top = modules[arguments.top]
    if arguments.instance not in top.cells:
        fail(f"{path}: {arguments.top} has no instance {arguments.instance}")
    master, pins = top.cells[arguments.instance]
    if master not in modules:
        fail(f"{path}: {arguments.instance} is a {master}, which is not a module of the netlist")
    unit = modules[master]
    parent = {}
    for port, signal in pins.items():
        for bit, outer in zip(bits_of(unit, port), signal):
            parent[bit] = outer
    for master, _ in unit.cells.values():
        if master in modules:
            fail(f"{path}: {arguments.instance} holds a submodule {master}, which the edit cannot take")
    return unit, parent


base, base_parent = unit_of(arguments.base)
new, new_parent = unit_of(arguments.netlist)

# Yosys names a flop after its register and its inferred type, so a
# register whose reset or enable now arises otherwise (residual_term, whose
# synchronous clear is hold alone) gets a new name for the same bit. Such a
# register keeps its base cell, name, place and clock, and only its inputs
# are reconnected.
FLOP_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")
base_by_register = {FLOP_TYPE.sub("", name): name for name, (master, _) in base.cells.items() if REGISTER.match(master)}
renamed = {}
for name, (master, _) in list(new.cells.items()):
    register = FLOP_TYPE.sub("", name)
    if REGISTER.match(master) and name not in base.cells and register in base_by_register:
        renamed[name] = base_by_register[register]
for name, base_name in renamed.items():
    new.cells[base_name] = new.cells.pop(name)


# ======================================================================
# Nets after buffer removal
# ======================================================================

# The flow removes the synthesis buffers at the floorplan, so the database
# joins the nets on either side of each buffer, and the unit's output bits
# that a buffer copies (residual_term[31:29]) are one net there. Both
# netlists are read the same way: buffers and assign statements join nets,
# and only the other cells remain.
class Nets:
    def __init__(self, module):
        self.parent = {}
        self.cells = {}
        for left, right in module.assigns:
            if "'" in right:
                fail(f"{module.name} assigns the constant {right} to {left}; constants must come from tie cells")
            self.join(left, right)
        for name, (master, pins) in module.cells.items():
            if BUFFER.match(master):
                self.join(pins["A"][0], pins["Y"][0])
            else:
                self.cells[name] = (master, pins)

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b


def port_bits(module):
    bits = {}
    for port in module.ports:
        for bit in bits_of(module, port):
            bits[bit] = module.direction[port]
    return bits


base_nets = Nets(base)
new_nets = Nets(new)
base_ports = port_bits(base)
new_ports = port_bits(new)
if set(base_ports) != set(new_ports) or any(base_ports[bit] != new_ports[bit] for bit in new_ports):
    fail("the unit's ports differ between the netlists; the edit covers only changes inside the unit")

base_registers = {name for name, (master, _) in base.cells.items() if REGISTER.match(master)}
new_registers = {name for name, (master, _) in new.cells.items() if REGISTER.match(master)}
kept = base_registers & new_registers
added = new_registers - base_registers
removed_registers = base_registers - new_registers

for name in new_registers:
    master, pins = new.cells[name]
    if not master.startswith("DFFHQN"):
        fail(f"new register {name} is a {master}; only DFFHQN flops have a scan twin here")
    if new_nets.root(pins["CLK"][0]) != new_nets.root("clk"):
        fail(f"register {name} is not clocked by the unit's clk")

# Cells of the base unit on each port bit, by which the database's nets are
# found: the loads of an input and the driver of an output
base_port_pins = {bit: [] for bit in base_ports}
by_root = {}
for bit in base_ports:
    by_root.setdefault(base_nets.root(bit), []).append(bit)
for name, (master, pins) in sorted(base_nets.cells.items()):
    for pin, signal in pins.items():
        for bit in by_root.get(base_nets.root(signal[0]), []) if signal else []:
            base_port_pins[bit].append((name, pin))

# ======================================================================
# Nets of the new unit
# ======================================================================

# Each net is bound to the port bits that it joins, to the output of a kept
# register, or is new
binding = {}
for bit in new_ports:
    binding.setdefault(new_nets.root(bit), {"ports": [], "output": None})["ports"].append(bit)
for name in kept:
    master, pins = new.cells[name]
    if "QN" in pins and pins["QN"]:
        binding.setdefault(new_nets.root(pins["QN"][0]), {"ports": [], "output": None})["output"] = [name, "QN"]

cells = []
for name, (master, pins) in sorted(new_nets.cells.items()):
    connections = []
    for pin, signal in sorted(pins.items()):
        if len(signal) != 1:
            fail(f"pin {name}/{pin} has {len(signal)} bits")
        if "'" in signal[0]:
            fail(f"pin {name}/{pin} is tied to {signal[0]}; constants must come from tie cells")
        connections.append((pin, new_nets.root(signal[0])))
    kind = "kept" if name in kept else "register" if name in new_registers else "logic"
    cells.append((name, master, kind, connections))
    for pin, net in connections:
        binding.setdefault(net, {"ports": [], "output": None})

# ======================================================================
# Tcl edit
# ======================================================================

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    return "{" + text + "}"


lines = [
    f"# Edit of {arguments.instance}, from {arguments.base.name} to {arguments.netlist}",
    f"set eco_kept_registers {tcl(sorted(kept))}",
    f"set eco_removed_registers {tcl(sorted(removed_registers))}",
    f"set eco_removed_logic {tcl(sorted(name for name in base.cells if name not in base_registers))}",
    "set eco_ports {",
]
for bit in sorted(base_ports):
    lines.append("    " + tcl([bit, base_ports[bit], base_port_pins[bit], base_parent.get(bit, "")]))
lines.append("}")
lines.append("set eco_nets {")
for net, value in sorted(binding.items()):
    lines.append("    " + tcl([net, sorted(value["ports"]), value["output"] or []]))
lines.append("}")
lines.append("set eco_cells {")
for name, master, kind, connections in cells:
    lines.append("    " + tcl([name, master, kind, [item for pair in connections for item in pair]]))
lines.append("}")
arguments.output.write_text("\n".join(lines) + "\n")

logic = sum(1 for cell in cells if cell[2] == "logic")
buffers = len(new.cells) - len(new_nets.cells)
print(f"eco1_netlist: {arguments.instance}: {len(kept)} registers kept ({len(renamed)} of another flop type), {len(added)} added, "
      f"{len(removed_registers)} removed; {len(base.cells) - len(base_registers)} logic cells "
      f"replaced by {logic}, after {buffers} synthesis buffers removed as the flow does")
