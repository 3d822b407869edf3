#!/usr/bin/env python3
# ==========================================================================
# credit_cones.py : changed registers and their cones from synthesis
# ==========================================================================
"""Netlist side of the credit-overflow ECO.

pair:  copies of the release and patched netlists whose registers pair one
       to one, for the proof that names the registers whose next state
       differs. New registers are cut out of the patched copy, their outputs
       driven from new input ports that the release copy declares too, and
       the patched copy's clock gates take the release names of the gates
       that clock the same registers.
cones: the fan-in cones of the new and changed registers in the patched
       netlist, back to registers, clock gates, macros and ports, written
       as Tcl lists for the layout script.
"""

import argparse
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF)")

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n((?:    \..*\n)*)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    """One flat gate-level module as synthesis writes it."""

    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = {"master": master, "pins": pins, "span": match.span(), "raw": match.group(2)}
        if not self.instances:
            raise SystemExit(f"{path}: no instances read")
        header = re.search(r"^module (\w+)\(([^;]*)\);", self.text, re.M)
        if not header:
            raise SystemExit(f"{path}: no module header")
        self.top = header.group(1)
        self.inputs = set()
        for declaration in re.finditer(r"^  input (?:\[(\d+):(\d+)\] )?(\S+);", self.text, re.M):
            high, low, port = declaration.groups()
            if high is None:
                self.inputs.add(port)
            else:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add(f"{port}[{bit}]")

    def registers(self):
        return {name for name, cell in self.instances.items() if REGISTER.match(cell["master"])}

    def clock_gates(self):
        return {name for name, cell in self.instances.items() if CLOCK_GATE.match(cell["master"])}


def pin_directions(lef_paths):
    """Output pins and block (macro) masters from the LEF files."""
    outputs = {}
    blocks = set()
    for path in lef_paths:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                outputs.setdefault(master, set())
            elif words[0] == "CLASS" and master and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[master].add(pin)
    return outputs, blocks


def drivers_and_loads(netlist, outputs):
    drivers = {}
    loads = {}
    for name, cell in netlist.instances.items():
        master_outputs = outputs.get(cell["master"])
        if master_outputs is None:
            raise SystemExit(f"{netlist.path}: no LEF for {cell['master']}")
        for pin, net in cell["pins"].items():
            if not net:
                continue
            if pin in master_outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clocked_cells(netlist):
    """Registers and macros on each clock gate's output, by gate."""
    gated = {netlist.instances[gate]["pins"].get("GCLK"): gate for gate in netlist.clock_gates()}
    cells = {gate: set() for gate in gated.values()}
    for name, cell in netlist.instances.items():
        for pin, net in cell["pins"].items():
            if net in gated and name != gated[net]:
                cells[gated[net]].add(name)
    return {gate: frozenset(names) for gate, names in cells.items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# --------------------------------------------------------------------------
# Pairing copies
# --------------------------------------------------------------------------
def pair(arguments):
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    if base.top != patched.top:
        raise SystemExit(f"tops differ: {base.top} and {patched.top}")
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    new_registers = sorted(patched.registers() - base.registers())
    gone = sorted(base.registers() - patched.registers())
    if gone:
        raise SystemExit(f"registers of the release that the patch removes: {' '.join(gone[:10])}")

    # Clock gates by the registers that they clock
    base_gates = {}
    for gate, registers in clocked_cells(base).items():
        base_gates.setdefault(registers, []).append(gate)
    patched_gates = clocked_cells(patched)
    renames = {}
    unmatched = []
    for gate in sorted(patched_gates):
        registers = patched_gates[gate] - set(new_registers)
        if not registers:
            continue
        match = base_gates.get(registers, [])
        if len(match) == 1:
            renames[gate] = match[0]
        else:
            renames[gate] = f"credit_unmatched_gate_{len(unmatched)}"
            unmatched.append(gate)

    # Patched copy: gates renamed, new registers cut to ports. Gates that
    # clock nothing are dropped from both copies, since no name pairs them.
    edits = []
    cut_ports = []
    idle = [patched.instances[gate]["span"] for gate, cells in patched_gates.items() if not cells]
    for start, end in idle:
        edits.append((start, end, ""))
    for gate, name in renames.items():
        cell = patched.instances[gate]
        start, end = cell["span"]
        block = patched.text[start:end].replace(cell["raw"], escaped(name), 1)
        edits.append((start, end, block))
    for index, register in enumerate(new_registers):
        cell = patched.instances[register]
        start, end = cell["span"]
        port = f"credit_cut_{index}"
        output = cell["pins"].get("QN") or cell["pins"].get("Q")
        inverted = "QN" in cell["pins"]
        cut_ports.append((port, register))
        edits.append((start, end, f"  assign {output} = {'~' if inverted else ''}{port};\n"))
    text = patched.text
    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    (out / "patched.v").write_text(add_ports(text, patched.top, [port for port, _ in cut_ports]))
    base_text = base.text
    idle_base = sorted((base.instances[gate]["span"] for gate, cells in clocked_cells(base).items() if not cells),
                       reverse=True)
    for start, end in idle_base:
        base_text = base_text[:start] + base_text[end:]
    (out / "base.v").write_text(add_ports(base_text, base.top, [port for port, _ in cut_ports]))

    (out / "new_registers.txt").write_text("".join(f"{register}\n" for register in new_registers))
    with open(out / "clock_gates.txt", "w") as report:
        for gate, name in sorted(renames.items()):
            report.write(f"{gate} {name}\n")
    print(f"pair: {len(new_registers)} new registers, {len(renames)} clock gates with loads, {len(idle)} without, "
          f"{sum(1 for gate, name in renames.items() if gate != name)} renamed, {len(unmatched)} without a partner")
    for gate in unmatched:
        print(f"pair: clock gate {gate} of the patched netlist has no partner")


def add_ports(text, top, ports):
    if not ports:
        return text
    header = re.search(rf"^module {re.escape(top)}\(([^;]*)\);\n", text, re.M)
    listed = header.group(1) + ", " + ", ".join(ports)
    declarations = "".join(f"  input {port};\n" for port in ports)
    return text[:header.start()] + f"module {top}({listed});\n" + declarations + text[header.end():]


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------
def cones(arguments):
    patched = Netlist(arguments.patched)
    outputs, blocks = pin_directions(arguments.lef)
    drivers, loads = drivers_and_loads(patched, outputs)

    new_registers = read_names(arguments.new)
    changed = read_names(arguments.changed)
    for register in new_registers + changed:
        if register not in patched.instances:
            raise SystemExit(f"register {register} is not in {arguments.patched}")

    # Walk back from each register's data and clock pins to the boundary
    cells = set()
    boundary = {}
    starts = []
    for register in new_registers + changed:
        pins = patched.instances[register]["pins"]
        starts += [pins[pin] for pin in pins if pin not in outputs[patched.instances[register]["master"]]
                   and (register in new_registers or pin != "CLK")]
    seen = set()
    while starts:
        net = starts.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched.inputs:
            boundary[net] = ("port", net, "")
            continue
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        name, pin = driver
        master = patched.instances[name]["master"]
        if name in new_registers:
            boundary[net] = ("new", name, pin)
            continue
        if master in blocks:
            boundary[net] = ("macro", name, pin)
            continue
        if SEQUENTIAL.match(master):
            if CLOCK_GATE.match(master) and any(register in new_registers for register, _ in loads.get(net, [])):
                raise SystemExit(f"new register behind clock gate {name}: not handled")
            boundary[net] = ("register", name, pin)
            continue
        cells.add(name)
        starts += [value for key, value in patched.instances[name]["pins"].items()
                   if key not in outputs[master] and value]

    # Clocks of the new registers, each with the release registers on it
    clocks = {}
    for register in new_registers:
        clock = patched.instances[register]["pins"].get("CLK")
        if clock not in clocks:
            clocks[clock] = sorted(load for load, pin in loads.get(clock, [])
                                   if pin == "CLK" and load not in new_registers
                                   and REGISTER.match(patched.instances[load]["master"]))
        if not clocks[clock]:
            raise SystemExit(f"new register {register}: no register of the release shares its clock")

    with open(arguments.out, "w") as patch:
        patch.write(f"# Written by eco/credit_cones.py from {pathlib.Path(arguments.patched).name}\n")
        patch.write(f"# {len(new_registers)} new registers, {len(changed)} changed, {len(cells)} cone cells, "
                    f"{len(boundary)} boundary nets\n\n")
        patch.write("set credit_new_registers {\n")
        for register in new_registers:
            cell = patched.instances[register]
            patch.write(f"  {{{tcl(register)} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}\n")
        patch.write("}\n\nset credit_clock_registers {\n")
        for clock, registers in sorted(clocks.items()):
            patch.write(f"  {tcl(clock)} {{\n")
            for start in range(0, len(registers), 4):
                patch.write("    " + " ".join(tcl(name) for name in registers[start:start + 4]) + "\n")
            patch.write("  }\n")
        patch.write("}\n\nset credit_changed_registers {\n")
        for register in changed:
            cell = patched.instances[register]
            patch.write(f"  {{{tcl(register)} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}\n")
        patch.write("}\n\nset credit_cells {\n")
        for name in sorted(cells):
            cell = patched.instances[name]
            patch.write(f"  {{{tcl(name)} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}\n")
        patch.write("}\n\nset credit_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            patch.write(f"  {{{tcl(net)} {kind} {tcl(name)} {pin or '{}'}}}\n")
        patch.write("}\n")
    print(f"cones: {len(new_registers)} new and {len(changed)} changed registers, {len(cells)} cells, "
          f"{len(boundary)} boundary nets")


def read_names(path):
    if path is None:
        return []
    names = [line.strip() for line in pathlib.Path(path).read_text().splitlines()]
    return [name for name in names if name and not name.startswith("#")]


def tcl(word):
    return "{" + word + "}"


def tcl_pins(pins):
    return " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()) if net)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    pairing = commands.add_parser("pair")
    pairing.add_argument("--base", required=True, help="release synthesis")
    pairing.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    pairing.add_argument("--out", required=True)

    cone = commands.add_parser("cones")
    cone.add_argument("--patched", required=True)
    cone.add_argument("--lef", required=True, nargs="+")
    cone.add_argument("--new", required=True, help="new registers, one a line")
    cone.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    cone.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"pair": pair, "cones": cones}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
