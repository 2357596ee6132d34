#!/usr/bin/env python3
# ============================================================================
# netlist_cones.py : changed register cones between two synthesized netlists
# ============================================================================
"""Compares the next-state functions of two flat netlists of one design and
writes the new fan-in cones of the registers whose next state changed.

Sinks are the input pins of registers, clock gates and macros, named by
instance (without Yosys's $_..._ type suffix) and pin, and the output
ports. Leaves are the outputs of those cells and the input ports. Every
sink is simulated on both netlists with the same random leaf values, at
three densities of ones, so that wide equality terms are reached too. A
register of the old netlist that synthesis removed from the new one is
taken as a constant: each assignment of 0 and 1 is tried and the one under
which the fewest sinks differ is kept. The run fails when a changed,
added or removed sink lies outside --expect, or when a sink of the new
netlist cannot be traced.

Random simulation finds changes; it proves nothing. The sign-off equiv
check proves the ECO's final netlist against the new one.
"""

import argparse
import glob
import gzip
import itertools
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fake)")
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"netlist_cones: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", text)
    joined = "".join(tokens)
    if joined != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function {text!r}")
    return tokens


def to_python(text):
    """Liberty function text to a Python expression over pin names."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_unary()})"
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = f"(MASK ^ {atom})"
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if re.match(r"[A-Za-z_]", token):
            return f"v[{token!r}]"
        raise ValueError(f"unexpected {token!r} in {text!r}")

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return expression


def read_liberty(paths, wanted):
    """Returns {cell: {"inputs": [...], "outputs": {pin: function}}} for wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth = 0
                for end in range(pin.end() - 1, len(body)):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                pin_body = body[pin.end():end]
                pin_body = re.sub(r"\b(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    if function is None:
                        raise ValueError(f"{name}/{pin.group(1)} has no function")
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = {"inputs": inputs, "outputs": outputs}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"unclosed concatenation {text[:60]}")
        return [net_name(part) for part in re.split(r"\s,\s|,", text[1:-1]) if part.strip()]
    return [net_name(text)]


def read_netlist(path):
    """Returns (inputs, outputs, cells) with cells as {name: (master, {pin: net})}."""
    with open(path) as handle:
        text = handle.read()
    widths = {}
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                widths[name] = bits
            (inputs if direction == "input" else outputs).extend(bits)
    cells = {}
    pattern = re.compile(r"^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\(((?:\{[^}]*\})|[^()]*)\)", body):
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = widths.get(bits[0], bits)[0] if bits[0] in widths else bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[net_name(name)] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")
    return inputs, outputs, cells


def register_name(instance):
    return TYPE_SUFFIX.sub("", instance)


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.inputs, self.outputs, cells = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.combinational = {}
        self.sinks = {}
        self.leaves = {}
        self.sequential = {}
        for name, (master, pins) in cells.items():
            if SEQUENTIAL.match(master):
                register = register_name(name)
                self.sequential[register] = (name, master)
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        self.set_driver(net, ("leaf", register, pin))
                        self.leaves[(register, pin)] = net
                    else:
                        self.sinks[(register, pin)] = net
            else:
                self.combinational[name] = (master, pins)
                for pin in liberty[master]["outputs"]:
                    if pin in pins:
                        self.set_driver(pins[pin], ("cell", name, pin))
        for port in self.inputs:
            self.set_driver(port, ("port", port, None))
        for port in self.outputs:
            self.sinks[("port", port)] = port

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master.startswith("fake"):
            return base == "rd_out"
        return base in ("QN", "Q", "GCLK")

    def set_driver(self, net, driver):
        if net in self.driver:
            fail(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver

    def simulate(self, leaf_value, constants):
        """Value of every sink, leaves taken from leaf_value(kind, name)."""
        values = {}
        compiled = {}
        order = self.topological_order()
        for net, (kind, name, pin) in self.driver.items():
            if kind == "leaf":
                values[net] = constants.get((name, pin), None)
                if values[net] is None:
                    values[net] = leaf_value(f"{name}/{pin}")
            elif kind == "port":
                values[net] = leaf_value(f"port/{name}")
        for cell in order:
            master, pins = self.combinational[cell]
            for pin, function in self.liberty[master]["outputs"].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v, MASK: " + to_python(function))
                inputs = {name: values.get(pins.get(name), 0) for name in self.liberty[master]["inputs"]}
                values[pins[pin]] = compiled[key](inputs, MASK) & MASK
        return {sink: values.get(net, 0) for sink, net in self.sinks.items()}

    def topological_order(self):
        if hasattr(self, "_order"):
            return self._order
        state = {}
        order = []
        for start in self.combinational:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell) == 2:
                    continue
                if state.get(cell) == 1:
                    fail(f"{self.path}: combinational loop through {cell}")
                state[cell] = 1
                stack.append((cell, True))
                master, pins = self.combinational[cell]
                for pin in self.liberty[master]["inputs"]:
                    driver = self.driver.get(pins.get(pin))
                    if driver and driver[0] == "cell" and state.get(driver[1]) != 2:
                        if state.get(driver[1]) == 1:
                            fail(f"{self.path}: combinational loop through {driver[1]}")
                        stack.append((driver[1], False))
        self._order = order
        return order

    def cone(self, net):
        """Combinational cells behind a net, up to leaves and ports."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None:
                fail(f"{self.path}: net {current} has no driver")
            if driver[0] != "cell" or driver[1] in seen:
                continue
            seen.add(driver[1])
            cells.append(driver[1])
            master, pins = self.combinational[driver[1]]
            for pin in self.liberty[master]["inputs"]:
                if pin not in pins:
                    fail(f"{self.path}: {driver[1]} has no net on {pin}")
                stack.append(pins[pin])
        return cells


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def leaf_values(round_index):
    densities = [(1, "and"), (5, "and"), (5, "or")]
    count, how = densities[round_index]

    def value(name):
        generator = random.Random(f"{name}/{round_index}")
        words = [generator.getrandbits(WIDTH) for _ in range(count)]
        result = words[0]
        for word in words[1:]:
            result = result & word if how == "and" else result | word
        return result
    return value


def compare(old, new, constants):
    differ = set()
    for round_index in range(3):
        value = leaf_values(round_index)
        old_sinks = old.simulate(value, constants)
        new_sinks = new.simulate(value, {})
        for sink in old_sinks.keys() & new_sinks.keys():
            if old_sinks[sink] != new_sinks[sink]:
                differ.add(sink)
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist of the frozen RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--expect", required=True, help="regular expression of the registers that may change")
    parser.add_argument("--out", required=True, help="cone file for the database edit")
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        fail("no Liberty file found")
    masters = set()
    for path in (arguments.old, arguments.new):
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            masters |= {m for m in re.findall(r"^  ([A-Z][A-Za-z0-9_]*_ASAP7_75t_[LRS]+L?) ", handle.read(), re.M)}
    liberty = read_liberty(paths, {m for m in masters if not SEQUENTIAL.match(m)})
    old = Netlist(arguments.old, liberty)
    new = Netlist(arguments.new, liberty)
    expect = re.compile(arguments.expect)

    removed = sorted(set(old.sequential) - set(new.sequential))
    added = sorted(set(new.sequential) - set(old.sequential))
    print(f"netlist_cones: {len(old.sequential)} old and {len(new.sequential)} new registers, macros and clock gates")
    for register in added:
        print(f"added {register}")
    for register in removed:
        print(f"removed {register}")
    if len(removed) > 6:
        fail(f"{len(removed)} registers removed, too many to try as constants")

    outputs = {register: [pin for (name, pin) in old.leaves if name == register] for register in removed}
    best = None
    for values in itertools.product((0, 1), repeat=len(removed)):
        constants = {}
        for register, value in zip(removed, values):
            for pin in outputs[register]:
                inverted = pin.startswith("QN")
                constants[(register, pin)] = MASK if value ^ inverted else 0
        differ = compare(old, new, constants)
        print(f"netlist_cones: removed registers at {values or 'none'}: {len(differ)} sinks differ")
        if best is None or len(differ) < len(best[1]):
            best = (values, differ, constants)
    values, differ, constants = best

    unexpected = [register for register in added + removed if not expect.search(register)]
    unexpected += [f"{sink[0]}/{sink[1]}" for sink in differ if not expect.search(sink[0])]
    for item in sorted(unexpected):
        print(f"unexpected change {item}")
    if unexpected:
        fail(f"{len(unexpected)} changes outside {arguments.expect}")
    if not differ and not removed:
        fail("no register changed")

    # Cones of the changed sinks in the new netlist
    changed = sorted(differ)
    cells = []
    for sink in changed:
        for cell in new.cone(new.sinks[sink]):
            if cell not in cells:
                cells.append(cell)
    nets = {}

    def net_id(net):
        if net not in nets:
            nets[net] = f"n{len(nets) + 1}"
        return nets[net]

    lines = ["# Generated by eco/netlist_cones.py from",
             f"#   {arguments.old}",
             f"#   {arguments.new}",
             "# Do not edit: make eco1 writes it again."]
    for register, value in zip(removed, values):
        lines.append(f"removed {register} {value}")
    for sink in changed:
        lines.append(f"sink {sink[0]} {sink[1]} {net_id(new.sinks[sink])}")
    for index, cell in enumerate(cells, 1):
        master, pins = new.combinational[cell]
        lines.append(f"cell c{index} {master}")
        for pin in liberty[master]["inputs"] + list(liberty[master]["outputs"]):
            if pin in pins:
                lines.append(f"pin c{index} {pin} {net_id(pins[pin])}")
    for net, identifier in nets.items():
        kind, name, pin = new.driver[net]
        if kind == "leaf":
            if name not in old.sequential:
                fail(f"cone leaf {name} is not in the old netlist")
            lines.append(f"net {identifier} leaf {name} {pin}")
        elif kind == "port":
            lines.append(f"net {identifier} port {name}")
        else:
            lines.append(f"net {identifier} new")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"netlist_cones: {len(changed)} changed sinks, {len(removed)} removed registers, "
          f"{len(cells)} cone cells, {len(nets)} nets")
    for sink in changed:
        print(f"changed {sink[0]}/{sink[1]}")
    for register, value in zip(removed, values):
        print(f"removed {register} held at {value}")


if __name__ == "__main__":
    main()
