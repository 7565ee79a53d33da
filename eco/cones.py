#!/usr/bin/env python3
"""Functional ECO patch from the old and new top (yosys JSON netlists).

Writes a Tcl file for eco/transfer.tcl: the cells to add, the connections of
their pins, and the pins of existing cells to connect to the new logic.
Registers are matched by name. The changed registers, clock gates and macro
pins are found on the generic netlists of both RTL versions (eco/generic.tcl),
whose gates follow the RTL closely: an input whose fan-in cone, taken back to
registers, ports and macro outputs, differs in structure has changed. ABC maps
the whole top afresh, so the mapped netlists differ almost everywhere and serve
only as the source of the new cones. Usage:

    cones.py OLD_GENERIC.json NEW_GENERIC.json NEW_MAPPED.json PREFIX OUT.tcl REPORT.txt
"""

import json
import sys
from collections import Counter

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF")


SYMMETRIC = ("$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_")


def sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def library_cell(cell_type):
    return (cell_type.endswith("_ASAP7_75t_L") or cell_type.endswith("_ASAP7_75t_SL")
            or cell_type.startswith("$_"))


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["dm_top"]
        self.cells = module["cells"]
        self.ports = {}
        self.bit_names = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                label = f"{name}[{index}]" if len(bits) > 1 else name
                self.ports[bit] = (label, port["direction"])
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_names:
                    self.bit_names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
        self.alias = {}
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, direction in self.directions(name).items():
                for index, bit in enumerate(cell["connections"][pin]):
                    if not isinstance(bit, int):
                        continue
                    pin_name = self.pin_name(name, pin, index)
                    if direction == "output":
                        if bit in self.driver:
                            sys.exit(f"cones: bit {bit} has two drivers")
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_name))

    def directions(self, name):
        """Pin directions; a hardened block's come from its nets' other drivers."""
        cell = self.cells[name]
        if "port_directions" in cell:
            return cell["port_directions"]
        if not hasattr(self, "_known"):
            self._known = set(b for b, (_, d) in self.ports.items() if d == "input")
            for other in self.cells.values():
                for pin, direction in other.get("port_directions", {}).items():
                    if direction == "output":
                        self._known.update(b for b in other["connections"][pin] if isinstance(b, int))
        result = {}
        for pin, bits in cell["connections"].items():
            driven = any(not isinstance(b, int) or b in self._known for b in bits)
            result[pin] = "input" if driven else "output"
        return result

    def pin_name(self, cell_name, pin, index):
        width = len(self.cells[cell_name]["connections"][pin])
        if library_cell(self.cells[cell_name]["type"]) or width == 1:
            return pin
        return f"{pin}[{index}]"

    def endpoints(self):
        """(cell, pin name, bit) of every endpoint: inputs of registers, clock
        gates, macros and blocks, and output ports"""
        result = []
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            if library_cell(cell_type) and not sequential(cell_type):
                continue
            for pin, direction in self.directions(name).items():
                if direction != "input":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    result.append((name, self.pin_name(name, pin, index), bit))
        for bit, (label, direction) in self.ports.items():
            if direction == "output":
                result.append(("port", label, bit))
        return result

    def leaf(self, bit):
        """The cone's boundary at a bit, or None for a combinational gate"""
        if not isinstance(bit, int):
            return ("const", bit)
        if bit in self.ports and self.ports[bit][1] == "input":
            return ("port", self.ports[bit][0])
        if bit not in self.driver:
            return ("undriven", self.bit_names.get(bit, str(bit)))
        name, pin = self.driver[bit]
        cell_type = self.cells[name]["type"]
        if sequential(cell_type) or not library_cell(cell_type):
            return ("cell", self.alias.get(name, name), pin)
        if cell_type.startswith(("TIEHI", "TIELO")):
            return ("const", "1" if cell_type.startswith("TIEHI") else "0")
        return None

    def signature(self, bit, memo):
        if bit in memo:
            return memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            result = leaf
        else:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            inputs = tuple((p, self.signature(cell["connections"][p][0], memo))
                           for p, d in sorted(self.directions(name).items()) if d == "input")
            if cell["type"] in SYMMETRIC:
                inputs = tuple(sorted((signature for _, signature in inputs), key=repr))
            result = hash((cell["type"], pin, inputs))
        memo[bit] = result
        return result

    def cone(self, bit, gates):
        """Combinational gates of the cone behind a bit, into gates"""
        if self.leaf(bit) is not None:
            return
        name, _ = self.driver[bit]
        if name in gates:
            return
        gates.add(name)
        cell = self.cells[name]
        for pin, direction in self.directions(name).items():
            if direction == "input":
                for b in cell["connections"][pin]:
                    self.cone(b, gates)


def tcl_list(items):
    return "{" + " ".join(tcl_word(i) for i in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or any(c in text for c in ' {}[]$"\\;'):
        return "{" + text + "}"
    return text


def main():
    old_path, new_path, mapped_path, prefix, out_path, report_path = sys.argv[1:7]
    old = Netlist(old_path)
    new = Netlist(new_path)
    mapped = Netlist(mapped_path)

    def kept(netlist):
        return set(c for c, cell in netlist.cells.items()
                   if sequential(cell["type"]) or not library_cell(cell["type"]))

    for name in kept(new) - kept(mapped):
        sys.exit(f"cones: {name} of the generic netlist is missing from the mapped one")

    def inputs(netlist, name, memo):
        cell = netlist.cells[name]
        return (cell["type"], tuple((pin, netlist.signature(cell["connections"][pin][0], memo))
                                    for pin, d in sorted(netlist.directions(name).items())
                                    if d == "input" and len(cell["connections"][pin]) == 1))

    removed = sorted(kept(old) - kept(new))
    added = sorted(kept(new) - kept(old))

    # Synthesis names a register after the net that it drives, so a register
    # can change its name when a wire joins it. Such a register has the same
    # type and inputs as one that left, and keeps its old cell.
    renamed = {}
    for old_name in removed:
        old_inputs = inputs(old, old_name, {})
        for new_name in added:
            if new_name in renamed or new.cells[new_name]["type"] != old.cells[old_name]["type"]:
                continue
            new.alias = {new_name: old_name}
            if inputs(new, new_name, {}) == old_inputs:
                renamed[new_name] = old_name
                break
    new.alias = dict(renamed)
    mapped.alias = dict(renamed)
    removed = [c for c in removed if c not in renamed.values()]
    added = [c for c in added if c not in renamed]
    if removed:
        sys.exit("cones: the new netlist drops registers or macros: " + " ".join(removed))

    # Changed registers (every input), and changed pins of clock gates, macros and blocks
    old_memo = {}
    new_memo = {}
    changed_registers = []
    changed_pins = []
    for name in sorted(kept(new) - set(added)):
        old_name = renamed.get(name, name)
        cell = new.cells[name]
        old_cell = old.cells[old_name]
        register = cell["type"].startswith("$_")
        if register and cell["type"] != old_cell["type"]:
            changed_registers.append(name)
            continue
        for pin, direction in sorted(new.directions(name).items()):
            if direction != "input":
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                old_bit = old_cell["connections"][pin][index]
                if old.signature(old_bit, old_memo) != new.signature(bit, new_memo):
                    if register:
                        changed_registers.append(name)
                    else:
                        changed_pins.append((name, new.pin_name(name, pin, index), pin, index))
        if register and changed_registers and changed_registers[-1] == name:
            changed_registers = changed_registers[:-1] + [name]
    changed_registers = sorted(set(changed_registers))
    for bit, (label, direction) in new.ports.items():
        if direction == "output":
            old_bit = [b for b, (l, d) in old.ports.items() if l == label][0]
            if old.signature(old_bit, old_memo) != new.signature(bit, new_memo):
                sys.exit(f"cones: output port {label} changed, which the transfer does not handle")

    # Endpoints in the mapped netlist: the data inputs of changed registers,
    # the changed pins, and every pin of an added cell
    endpoints = []
    for name in changed_registers:
        cell = mapped.cells[name]
        for pin, direction in sorted(mapped.directions(name).items()):
            if direction == "input" and pin != "CLK":
                endpoints.append((name, pin, cell["connections"][pin][0]))
    for name, pin_name, pin, index in changed_pins:
        endpoints.append((name, pin_name, mapped.cells[name]["connections"][pin][index]))

    gates = set()
    for _, _, bit in endpoints:
        mapped.cone(bit, gates)
    for name in added:
        cell = mapped.cells[name]
        for pin, direction in mapped.directions(name).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    mapped.cone(bit, gates)

    # Net references: new nets by bit, or a boundary of the cone
    def reference(bit):
        leaf = mapped.leaf(bit)
        if leaf is None or leaf[0] == "cell" and leaf[1] in added:
            return ("new", f"{prefix}_net_{bit}")
        return leaf

    cell_names = {}
    for index, name in enumerate(sorted(gates)):
        cell_names[name] = f"{prefix}_{index}"
    for name in added:
        cell_names[name] = name

    cells = []
    pins = []
    for name in sorted(cell_names, key=lambda n: cell_names[n]):
        cell = mapped.cells[name]
        cells.append((cell_names[name], cell["type"]))
        for pin, direction in sorted(mapped.directions(name).items()):
            for index, bit in enumerate(cell["connections"][pin]):
                pin_name = mapped.pin_name(name, pin, index)
                if direction == "output" and not mapped.loads.get(bit) and bit not in mapped.ports:
                    continue
                pins.append((cell_names[name], pin_name, reference(bit)))

    with open(out_path, "w") as handle:
        handle.write("# Generated by eco/cones.py from the generic and mapped netlists\n")
        handle.write(f"set eco_cells {tcl_list(cells)}\n")
        handle.write(f"set eco_pins {tcl_list(pins)}\n")
        handle.write(f"set eco_endpoints {tcl_list([(c, p, reference(b)) for c, p, b in endpoints])}\n")

    types = Counter(mapped.cells[g]["type"] for g in gates)
    with open(report_path, "w") as handle:
        handle.write(f"registers renamed by synthesis, kept: {len(renamed)}\n")
        for new_name, old_name in sorted(renamed.items()):
            handle.write(f"  {new_name} is {old_name}\n")
        handle.write(f"registers, clock gates and macros added: {len(added)}\n")
        for name in added:
            handle.write(f"  {name} {mapped.cells[name]['type']}\n")
        handle.write(f"registers with a changed input: {len(changed_registers)}\n")
        for name in changed_registers:
            handle.write(f"  {name}\n")
        handle.write(f"pins of clock gates and macros with a changed input: {len(changed_pins)}\n")
        for name, pin_name, _, _ in changed_pins:
            handle.write(f"  {name}/{pin_name}\n")
        handle.write(f"cone gates copied: {len(gates)}\n")
        for cell_type, count in sorted(types.items()):
            handle.write(f"  {count:5d} {cell_type}\n")
        handle.write(f"cells added in all: {len(cells)}\n")


if __name__ == "__main__":
    main()
