#!/usr/bin/env python3
"""ECO netlist from the cones of changed registers."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b(\s*\[(\d+):(\d+)\])?\s*(.*)$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class EcoError(Exception):
    pass


def plain(name):
    """A name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def register_base(name):
    """A register's RTL name, without the suffix that synthesis appends."""
    return name.split("$", 1)[0]


def matches(name, patterns):
    return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) for pattern in patterns)


# Liberty

def read_liberty(paths):
    """Pin directions, area and kind (combinational, sequential, macro) of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        macro = "fakeram" in path
        for token in re.finditer(r"\{|\}|(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)|"
                                 r"(direction|area)\s*:\s*\"?([A-Za-z0-9_.]+)\"?|\b(ff|latch|statetable)\s*\(|"
                                 r"(clock_gating_integrated_cell)", text):
            if token.group(0) == "{":
                depth += 1
            elif token.group(0) == "}":
                depth -= 1
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
            elif token.group(1) == "cell":
                cell = token.group(2).strip()
                cell_depth = depth + 1
                cells[cell] = {"pins": {}, "area": 0.0, "kind": "macro" if macro else "logic"}
            elif token.group(1) in ("pin", "bus") and cell is not None:
                if pin is None:
                    pin = token.group(2).strip()
                    pin_depth = depth + 1
            elif token.group(3) == "direction" and cell is not None and pin is not None:
                cells[cell]["pins"].setdefault(pin, token.group(4))
            elif token.group(3) == "area" and cell is not None and pin is None:
                cells[cell]["area"] = float(token.group(4))
            elif (token.group(5) or token.group(6)) and cell is not None and cells[cell]["kind"] == "logic":
                cells[cell]["kind"] = "sequential"
    if not cells:
        raise EcoError("no cells read from the Liberty files")
    return cells


# Netlists

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.text = handle.read()
        start = self.text.find("module ")
        end = self.text.rfind("endmodule")
        if start < 0 or end < 0:
            raise EcoError(f"{path}: no module")
        self.head = self.text[:start]
        self.ports = {}
        self.wires = []
        self.cells = {}
        self.order = []
        self.header = None
        for statement in self.text[start:end].split(";"):
            if not statement.strip():
                continue
            words = statement.split(None, 1)
            if words[0] == "module":
                self.header = statement
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, bus, high, low, names = declaration.groups()
                for name in re.split(r",\s*", names.strip()):
                    if kind == "wire":
                        self.wires.append((plain(name), bus))
                    elif bus:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{plain(name)}[{bit}]"] = kind
                    else:
                        self.ports[plain(name)] = kind
                continue
            found = STATEMENT.match(statement)
            if not found or found.group(1) in KEYWORDS:
                raise EcoError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            master, name, body = found.groups()
            if master not in library:
                raise EcoError(f"{path}: cell {plain(name)} is a {master}, which no Liberty file holds")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            self.cells[plain(name)] = {"master": master, "pins": pins, "text": statement}
            self.order.append(plain(name))
        self.index()

    def direction(self, cell, pin):
        direction = self.library[self.cells[cell]["master"]]["pins"].get(pin.split("[")[0])
        if direction is None:
            raise EcoError(f"{self.path}: {cell} has a pin {pin} that its Liberty cell lacks")
        return direction

    def kind(self, cell):
        return self.library[self.cells[cell]["master"]]["kind"]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for cell in self.order:
            for pin, net in self.cells[cell]["pins"].items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def registers(self):
        return {register_base(cell): cell for cell in self.order if self.kind(cell) == "sequential"}

    def inputs(self, cell):
        return [net for pin, net in self.cells[cell]["pins"].items() if self.direction(cell, pin) != "output"]

    def fanin(self, nets):
        """Each net once with its driving cell (None if undriven), back through the logic cells."""
        work = list(nets)
        seen = set()
        expanded = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = self.driver[net][0] if net in self.driver else None
            yield net, cell
            if cell is not None and cell not in expanded and self.kind(cell) == "logic":
                expanded.add(cell)
                work.extend(self.inputs(cell))

    def alive(self):
        """Cells from which a register, a macro or an output port is reached."""
        work = [net for net, kind in self.ports.items() if kind == "output"]
        for cell in self.order:
            if self.kind(cell) != "logic":
                work.extend(self.inputs(cell))
        return {cell for _, cell in self.fanin(work) if cell is not None}

    def area(self, cells):
        return sum(self.library[self.cells[cell]["master"]]["area"] for cell in cells)


def cone(netlist, registers):
    """Logic cells behind the data inputs of the registers, back to registers, macros and ports."""
    work = []
    for register in registers:
        work.extend(net for pin, net in netlist.cells[register]["pins"].items()
                    if netlist.direction(register, pin) != "output" and pin != "CLK")
    cells = set()
    inputs = set()
    for net, cell in netlist.fanin(work):
        if cell is None and netlist.ports.get(net) != "input":
            raise EcoError(f"{netlist.path}: net {net} in a cone has no driver")
        if cell is None or netlist.kind(cell) != "logic":
            inputs.add(net)
        else:
            cells.add(cell)
    return cells, inputs


def build(frozen, new, patterns, prefix):
    new_registers = new.registers()
    frozen_registers = frozen.registers()
    changed = sorted(name for name in new_registers if matches(name, patterns))
    if not changed:
        raise EcoError(f"no register of {new.path} matches {' '.join(patterns)}")
    for name in sorted(set(new_registers) - set(frozen_registers)):
        if name not in changed:
            raise EcoError(f"register {name} is new in {new.path} but not among the changed registers")
    for name in sorted(set(frozen_registers) - set(new_registers)):
        raise EcoError(f"register {name} of {frozen.path} is missing from {new.path}")
    added_registers = [name for name in changed if name not in frozen_registers]
    print(f"eco: {len(changed)} changed registers, {len(added_registers)} of them new")

    cells, inputs = cone(new, [new_registers[name] for name in changed])
    copied = set(cells) | {new_registers[name] for name in added_registers}
    print(f"eco: the cones hold {len(cells)} gates ({new.area(cells):.1f} um2) and {len(inputs)} inputs")

    # Map the nets that come from outside the copied cells to the frozen netlist
    rename = {}
    references = {}

    def mapped(net):
        if net in rename:
            return rename[net]
        if net not in new.driver:
            if new.ports.get(net) != "input" or frozen.ports.get(net) != "input":
                raise EcoError(f"net {net} has no driver and is no input of both netlists")
            rename[net] = net
            references[net] = ("port", net)
            return net
        if new.driver[net][0] in copied:
            rename[net] = prefix + net
            references[net] = ("net", prefix + net)
            return rename[net]
        cell, pin = new.driver[net]
        master = new.cells[cell]["master"]
        if new.kind(cell) == "sequential":
            name = register_base(cell)
            if name not in frozen_registers:
                raise EcoError(f"cone input {net} comes from {cell}, which {frozen.path} lacks")
            target = frozen_registers[name]
        else:
            name = target = cell
            if target not in frozen.cells:
                raise EcoError(f"cone input {net} comes from {cell} ({master}), which {frozen.path} lacks")
        if frozen.cells[target]["master"] != master:
            print(f"eco: note: {name} is a {master} in the new netlist and a "
                  f"{frozen.cells[target]['master']} in the frozen one")
        frozen_net = frozen.cells[target]["pins"].get(pin)
        if frozen_net is None:
            raise EcoError(f"pin {pin} of {target} is not connected in {frozen.path}")
        rename[net] = frozen_net
        references[net] = ("pin", target, pin)
        return frozen_net

    for net in sorted(inputs):
        mapped(net)

    # Copy the gates and the new registers
    additions = []
    for cell in new.order:
        if cell not in copied:
            continue
        name = cell if new.kind(cell) == "sequential" else prefix + cell
        if name in frozen.cells:
            raise EcoError(f"cell {name} is already in {frozen.path}")
        pins = {pin: mapped(net) for pin, net in new.cells[cell]["pins"].items()}
        additions.append((name, new.cells[cell]["master"], pins, cell))

    # Join the changed registers that stay to their new cones
    reconnections = []
    for name in changed:
        if name in added_registers:
            continue
        register = frozen_registers[name]
        for pin, net in new.cells[new_registers[name]]["pins"].items():
            if new.direction(new_registers[name], pin) == "output" or pin == "CLK":
                continue
            old = frozen.cells[register]["pins"].get(pin)
            reconnections.append((register, pin, old, mapped(net)))

    # Sweep the gates that only the old inputs kept alive
    dead_before = set(frozen.order) - frozen.alive()
    dead_before = {cell for cell in dead_before if frozen.kind(cell) == "logic"}
    for register, pin, old, net in reconnections:
        frozen.cells[register]["pins"][pin] = net
        frozen.cells[register].pop("text", None)
    for name, master, pins, _ in additions:
        frozen.cells[name] = {"master": master, "pins": pins}
        frozen.order.append(name)
    frozen.index()
    dead_after = {cell for cell in set(frozen.order) - frozen.alive() if frozen.kind(cell) == "logic"}
    swept = sorted(dead_after - dead_before)
    print(f"eco: {len(dead_before)} cells of the frozen netlist reach nothing and stay: "
          f"{' '.join(sorted(dead_before))}")
    print(f"eco: sweeping {len(swept)} gates ({frozen.area(swept):.1f} um2) that fed only the old inputs")
    for cell in swept:
        if frozen.kind(cell) != "logic":
            raise EcoError(f"the sweep would take {cell}, which is no gate")
        frozen.cells.pop(cell)
    frozen.order = [cell for cell in frozen.order if cell in frozen.cells]
    frozen.index()
    return additions, reconnections, swept, references, changed


def write_netlist(frozen, path):
    used = set()
    for cell in frozen.order:
        used.update(frozen.cells[cell]["pins"].values())
    known = set()
    lines = [frozen.head.rstrip("\n"), frozen.header.strip() + ";"]
    text = frozen.text[frozen.text.find("module "):frozen.text.rfind("endmodule")]
    for statement in text.split(";")[1:]:
        declaration = DECLARATION.match(statement)
        if declaration and declaration.group(1) != "wire":
            lines.append("  " + statement.strip() + ";")
    for name, bus in frozen.wires:
        known.add(name)
        if bus or name in used:
            lines.append(f"  wire{bus or ''} {escaped(name)};")
    for net in sorted(used - known - set(frozen.ports)):
        lines.append(f"  wire {escaped(net)};")
    for cell in frozen.order:
        entry = frozen.cells[cell]
        if "text" in entry:
            lines.append("  " + entry["text"].strip() + ";")
            continue
        pins = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in entry["pins"].items())
        lines.append(f"  {entry['master']} {escaped(cell)} (\n{pins}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_patch(path, additions, reconnections, swept, references, new):
    """The changes in terms that a layout can resolve: cells, and nets named by a frozen pin or port."""
    with open(path, "w") as handle:
        for name, master, pins, original in additions:
            handle.write(f"cell\t{name}\t{master}\n")
            for pin, net in pins.items():
                source = new.cells[original]["pins"][pin]
                value = references[source]
                target = "\t".join(value[1:])
                handle.write(f"connect\t{name}\t{pin}\t{value[0]}\t{target}\n")
        for register, pin, old, net in reconnections:
            handle.write(f"reconnect\t{register}\t{pin}\tnet\t{net}\n")
        for cell in swept:
            handle.write(f"swept\t{cell}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist that the layout implements")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="changed register by RTL name, * allowed; new registers must be named here")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="peak_")
    parser.add_argument("--out", required=True, help="ECO netlist")
    parser.add_argument("--patch", required=True, help="changes for the layout")
    arguments = parser.parse_args()
    try:
        library = read_liberty(arguments.liberty)
        frozen = Netlist(arguments.frozen, library)
        new = Netlist(arguments.new, library)
        print(f"eco: frozen {arguments.frozen}, {len(frozen.order)} cells; new {arguments.new}, {len(new.order)} cells")
        before = len(frozen.order)
        additions, reconnections, swept, references, changed = build(
            frozen, new, arguments.register, arguments.prefix)
        write_netlist(frozen, arguments.out)
        write_patch(arguments.patch, additions, reconnections, swept, references, new)
    except (EcoError, OSError, KeyError) as error:
        print(f"eco: FAIL {error}")
        return 1
    print(f"eco: {len(additions)} cells added, {len(swept)} swept, {len(reconnections)} register inputs joined "
          f"to new cones: {before} cells to {len(frozen.order)}")
    print(f"eco: wrote {arguments.out} and {arguments.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
