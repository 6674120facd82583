#!/usr/bin/env python3
"""Limonite-MAP functional ECO: the registers that a patch changes and their fan-in cones"""

import argparse
import collections
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|\$_\w*(DFF|DLATCH))")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}
CLOCK_PINS = {"CLK"}


def function_of(cell_type):
    """Cell function without drive strength and flavour, as repair may resize a gate"""
    stem = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f)?$", "", stem)


class Netlist:
    def __init__(self, path, top, macros):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.macros = macros
        self.names = collections.defaultdict(list)
        for name, net in sorted(module["netnames"].items()):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append(label)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.sinks[bit].append(("port", label))
                self.ports[label] = (port["direction"], bit)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.sinks[bit].append(("cell", name, pin))
        self.memo = {}
        self.values = {}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type.split("_ASAP7")[0] in self.macros or cell_type in self.macros:
            return "macro"
        if SEQUENTIAL.match(cell_type):
            return "register"
        if function_of(cell_type) in TIE:
            return "tie"
        return "gate"

    def leaf(self, bit):
        """Where a cone stops: a register, macro or port output, or a constant; None for a gate"""
        if bit in ("0", "1", "x", "z"):
            return ("const", "0" if bit != "1" else "1")
        source = self.driver.get(bit)
        if source is None:
            return ("const", "0")
        if source[0] == "port":
            return ("port", source[1])
        kind = self.kind(source[1])
        if kind == "tie":
            return ("const", TIE[function_of(self.cells[source[1]]["type"])])
        if kind in ("register", "macro"):
            return (kind, source[1], source[2])
        return None

    def signature(self, bit):
        """Structural hash of a net's function over leaves, by cell type and pin"""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            cell = self.cells[name]
            inputs = [(p, b[0]) for p, b in sorted(cell["connections"].items())
                      if cell["port_directions"][p] == "input"]
            pending = [b for _, b in inputs if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = repr((cell["type"], pin, [(p, self.memo[b]) for p, b in inputs]))
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def cone_reaches(self, bit, names, registers):
        """Whether a net's cone, back to the leaves, holds a net of the given names or a given register"""
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if names & set(self.names.get(top, [])):
                return True
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "register" and leaf[1] in registers:
                    return True
                continue
            _, name, _ = self.driver[top]
            cell = self.cells[name]
            stack.extend(b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input")
        return False

    def endpoints(self):
        """Every register and macro input and every output port, with the signature of what drives it"""
        result = {}
        for name, cell in self.cells.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    result[(name, pin)] = self.signature(bits[0])
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                result[("port", label)] = self.signature(bit)
        return result


def main():
    parser = argparse.ArgumentParser(description="Find the registers that a patch changes and their fan-in cones")
    parser.add_argument("--released-generic", required=True,
                        help="the released RTL in generic gates ahead of technology mapping, as Yosys JSON")
    parser.add_argument("--patched-generic", required=True, help="the patched RTL in generic gates, as Yosys JSON")
    parser.add_argument("--unproven", required=True,
                        help="equiv_status of the generic netlists, whose unproven nets are where functions change")
    parser.add_argument("--released", required=True, help="the released synthesis netlist, as Yosys JSON")
    parser.add_argument("--patched", required=True, help="the patched synthesis netlist, as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--output", required=True, help="the cones, as JSON for the ECO stage")
    args = parser.parse_args()

    # The registers and clock gates that only the patched synthesis netlist has
    mapped = Netlist(args.released, args.top, args.macros)
    patched = Netlist(args.patched, args.top, args.macros)
    print(f"cones: synthesis netlists of {len(mapped.cells)} and {len(patched.cells)} cells")
    sequential = lambda netlist: {name for name in netlist.cells if netlist.kind(name) in ("register", "macro")}
    new_registers = sorted(sequential(patched) - sequential(mapped))
    gone = sorted(sequential(mapped) - sequential(patched))
    if gone:
        sys.exit(f"cones: {len(gone)} registers or macros are gone, which this ECO stage does not remove: {gone[:5]}")
    print(f"cones: {len(new_registers)} new registers and clock gates")

    # Compare every endpoint by structure ahead of technology mapping, which restructures logic across the
    # whole netlist on any change
    released = Netlist(args.released_generic, args.top, args.macros)
    generic = Netlist(args.patched_generic, args.top, args.macros)
    print(f"cones: generic netlists of {len(released.cells)} and {len(generic.cells)} cells")
    before = released.endpoints()
    after = generic.endpoints()
    different = sorted(key for key in set(after) & set(before) if after[key] != before[key])
    if any(key[0] == "port" for key in different + sorted(set(after) ^ set(before))):
        sys.exit("cones: an output port changed, which the ECO does not allow")

    # Synthesis keeps either name of two merged equal registers, so the generic netlists may name such a
    # register otherwise than the synthesis netlists do
    renamed = sorted({name for name, _ in set(after) ^ set(before)} - set(new_registers))
    if renamed:
        print(f"cones: {len(renamed)} registers named otherwise in a generic netlist, left out: {', '.join(renamed)}")

    # Of those of different structure, keep as changed the endpoints whose cone holds a net that the proof
    # left unproven, or a new register
    unproven = set()
    for line in open(args.unproven):
        found = re.match(r"\s*Unproven \$equiv \S+ \\(\S+)_gold \\(\S+)_gate$", line)
        if found:
            unproven.add(found.group(1))
    if not unproven:
        sys.exit(f"cones: {args.unproven} lists no unproven net, so the patch changes no function")
    print(f"cones: {len(unproven)} nets of changed function: {', '.join(sorted(unproven))}")
    changed = sorted({name for name, pin in different
                      if generic.cone_reaches(generic.cells[name]["connections"][pin][0], unproven,
                                              set(new_registers))})
    print(f"cones: {len(different)} endpoints of different structure, {len(changed)} registers behind a changed net")
    for name in changed:
        print(f"cones: changed {name}")
    missing = [name for name in changed if name not in patched.cells]
    if missing:
        sys.exit(f"cones: {len(missing)} changed registers are not in the synthesis netlist: {missing[:5]}")

    # Walk back from the inputs of each new or changed register to the leaves
    cells = {}
    nets = {}
    stack = []
    sinks = []
    for name in changed:
        cell = patched.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input" and pin not in CLOCK_PINS:
                sinks.append({"cell": name, "pin": pin, "net": bits[0]})
                stack.append(bits[0])
    for name in new_registers:
        cell = patched.cells[name]
        cells[name] = {"type": cell["type"], "kind": "register", "pins": {}}
        for pin, bits in cell["connections"].items():
            cells[name]["pins"][pin] = [cell["port_directions"][pin], bits[0]]
            if cell["port_directions"][pin] == "input":
                stack.append(bits[0])
    while stack:
        bit = stack.pop()
        if bit in nets:
            continue
        leaf = patched.leaf(bit)
        entry = {"names": patched.names.get(bit, []), "leaf": list(leaf) if leaf else None}
        if leaf is None:
            _, name, pin = patched.driver[bit]
            entry["driver"] = [name, pin]
            if name not in cells:
                cell = patched.cells[name]
                cells[name] = {"type": cell["type"], "kind": "gate", "pins": {}}
                for cell_pin, bits in cell["connections"].items():
                    cells[name]["pins"][cell_pin] = [cell["port_directions"][cell_pin], bits[0]]
                    if cell["port_directions"][cell_pin] == "input":
                        stack.append(bits[0])
        nets[bit] = entry

    gates = sum(1 for cell in cells.values() if cell["kind"] == "gate")
    print(f"cones: {gates} gates in the cones of {len(changed)} changed and {len(new_registers)} new registers, "
          f"{len(nets)} nets")
    json.dump({"sinks": sinks, "cells": cells, "nets": {str(bit): entry for bit, entry in nets.items()},
               "new_registers": new_registers, "changed": changed},
              open(args.output, "w"), indent=1, sort_keys=True)
    print(f"cones: wrote {args.output}")


if __name__ == "__main__":
    main()
