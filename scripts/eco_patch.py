#!/usr/bin/env python3
"""Logic patch for a functional ECO"""

import argparse
import hashlib
import heapq
import random
import re
import sys
from collections import defaultdict


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level netlist: instances with their pin nets"""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = set()
        self.vectors = {}
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self.read_statement(statement)

    def read_statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout", "wire"):
            self.read_declaration(head, words[1:])
            return
        if head == "assign":
            raise SystemExit(f"FAIL, {self.path}: assign statements are not supported ({' '.join(words)})")
        if len(words) >= 3 and words[2] == "(":
            self.read_instance(words)
            return
        if "endmodule" in words:
            return
        raise SystemExit(f"FAIL, {self.path}: unread statement: {' '.join(words[:12])}")

    def read_declaration(self, kind, words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            width = (high, low)
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = plain(word)
            if kind != "wire":
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
            if width:
                self.vectors[name] = width

    def read_instance(self, words):
        master, name = words[0], plain(words[1])
        pins = {}
        index = 3
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"FAIL, {self.path}: positional connection in {name}")
            pin = words[index + 1]
            assert words[index + 2] == "("
            index += 3
            depth = 0
            expression = []
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                expression.append(word)
                index += 1
            index += 1
            nets = self.expand(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif len(nets) > 1:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins)

    def expand(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            nets = []
            part = []
            for word in expression[1:-1]:
                if word == ",":
                    nets.extend(self.expand(part))
                    part = []
                else:
                    part.append(word)
            nets.extend(self.expand(part))
            return nets
        word = expression[0]
        constant = re.fullmatch(r"(\d+)'[bB]([01]+)", word)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        name = plain(word)
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 1:
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        raise SystemExit(f"FAIL, {self.path}: unread connection {' '.join(expression)}")


class Library:
    """Pin directions, functions and kinds of the cells"""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.function = {}
        self.sequential = set()
        self.cells = set()
        self.standard = set()
        self.compiled = {}
        for path in paths:
            self.read(path, standard="stdcell" in path)
        self.finish()

    def read(self, path, standard):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            opened = line.count("{")
            closed = line.count("}")
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and depth <= 1:
                cell = match.group(1)
                cell_depth = depth
                self.cells.add(cell)
                if standard:
                    self.standard.add(cell)
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell and (pin is None):
                pin = re.sub(r"\[.*", "", match.group(2))
                pin_depth = depth
            if cell:
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        "clock_gating_integrated_cell" in line:
                    self.sequential.add(cell)
                if pin:
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match:
                        if match.group(1) == "output":
                            self.outputs[cell].add(pin)
                        else:
                            self.inputs[cell].add(pin)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        self.function[(cell, pin)] = match.group(1).replace(" ", "")
            depth += opened - closed
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if key not in self.function:
                raise SystemExit(f"FAIL, {master}/{pin} has no function")
            self.compiled[key] = Expression(self.function[key])
        return self.compiled[key]

    def is_output(self, master, pin):
        return re.sub(r"\[.*", "", pin) in self.outputs[master]

    def finish(self):
        """Buffers and the inverter that a complement takes"""
        self.buffers = set()
        inverters = []
        for cell in self.standard:
            if cell in self.sequential or len(self.outputs[cell]) != 1 or len(self.inputs[cell]) != 1:
                continue
            output = next(iter(self.outputs[cell]))
            single = next(iter(self.inputs[cell]))
            function = self.function.get((cell, output), "")
            if function in (single, f"({single})"):
                self.buffers.add(cell)
            elif function in (f"!{single}", f"!({single})", f"{single}'"):
                inverters.append(cell)
        if not inverters:
            raise SystemExit("FAIL, the libraries hold no inverter")
        self.inverter = sorted(inverters, key=lambda cell: (not cell.endswith("_1"), cell))[0]
        self.inverter_input = next(iter(self.inputs[self.inverter]))
        self.inverter_output = next(iter(self.outputs[self.inverter]))

    def boundary(self, master):
        return master not in self.standard or master in self.sequential

    def kind(self, master):
        """Drive strength aside, the cell's function"""
        return re.sub(r"_\d+$", "", master)


class Expression:
    """A Liberty function, evaluated bitwise on whole pattern sets"""

    TOKENS = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']")

    def __init__(self, text):
        self.tokens = self.TOKENS.findall(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise SystemExit(f"FAIL, unread function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise SystemExit("FAIL, unbalanced function")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise SystemExit(f"FAIL, unexpected {token!r} in a function")
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree

    def evaluate(self, values, mask, tree=None):
        kind, body = tree or self.tree
        if kind == "pin":
            return values[body]
        if kind == "constant":
            return mask if body else 0
        parts = [self.evaluate(values, mask, part) for part in body]
        if kind == "not":
            return mask ^ parts[0]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result


class Graph:
    """Drivers of a netlist, and the value of each net over random patterns

    Registers, clock gates, macros, pads and ports are the pattern sources. Each takes
    the same patterns in every netlist, by name, so that nets of equal function get
    equal values.
    """

    # Each block ANDs or ORs a few random words, for densities from 1/128 to 127/128
    BLOCKS = ((1, "and"), (1, "and"), (2, "and"), (2, "or"), (5, "and"), (5, "or"), (7, "and"), (7, "or"))
    BLOCK = 2048

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in library.cells:
                raise SystemExit(f"FAIL, {netlist.path}: cell {master} of {name} is in no library")
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"FAIL, {netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.width = self.BLOCK * len(self.BLOCKS)
        self.mask = (1 << self.width) - 1
        self.values = {}

    def source(self, text):
        """Random patterns of one source, taken from its name"""
        generator = random.Random(hashlib.sha256(text.encode()).digest())
        value = 0
        for index, (words, join) in enumerate(self.BLOCKS):
            block = generator.getrandbits(self.BLOCK)
            for _ in range(words - 1):
                if join == "and":
                    block &= generator.getrandbits(self.BLOCK)
                else:
                    block |= generator.getrandbits(self.BLOCK)
            value |= block << (index * self.BLOCK)
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                if current == "1'b0":
                    self.values[current] = 0
                elif current == "1'b1":
                    self.values[current] = self.mask
                elif current in self.netlist.ports:
                    self.values[current] = self.source(f"port {current}")
                else:
                    raise SystemExit(f"FAIL, {self.netlist.path}: net {current} has no driver")
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if self.library.boundary(master):
                self.values[current] = self.source(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.library.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library.expression(master, pin)
            self.values[current] = function.evaluate({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def informative(self, value):
        """A value that random patterns could not match by chance"""
        ones = bin(value).count("1")
        return 64 <= ones <= self.width - 64

    def endpoints(self):
        """Every input pin of a register, clock gate, macro or pad"""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not self.library.boundary(master):
                continue
            for pin, net in pins.items():
                if not self.library.is_output(master, pin):
                    found[(name, pin)] = net
        return found


# Fan-outs larger than this are not tried, since a substitution there moves too much
REGION_LIMIT = 400


def search_substitutions(old, new, library, changed, old_endpoints, new_endpoints, in_layout, copy_cost, copy_leaves):
    """Mend changed inputs by feeding an old net's fan-out from a new net

    A trial gives one old net in the fan-in of the inputs still to mend the value of a
    net of the new synthesis, or of its complement, throughout its fan-out. Gates of that
    fan-out that lead only to changed inputs then take the new values in place. Gates
    that also lead to unchanged inputs keep theirs, and a copy of each such gate, fed
    from the new net, serves the changed side. A trial holds when every changed input in
    the fan-out takes its new value. Each round keeps the trial that mends the most inputs
    at the fewest added cells.
    """
    changed_set = set(changed)
    loads = defaultdict(list)
    for name, (master, pins) in old.netlist.instances.items():
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                loads[net].append((name, pin))

    def outputs(name):
        master, pins = old.netlist.instances[name]
        return [(pin, net) for pin, net in pins.items() if library.is_output(master, pin)]

    def is_gate(name):
        return not library.boundary(old.netlist.instances[name][0])

    # Gates whose every path ends at a changed input
    pure = {}

    def is_pure(name):
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if current in pure:
                continue
            followers = [(l, lp) for _, net in outputs(current) for l, lp in loads[net]]
            if done:
                result = True
                for load, load_pin in followers:
                    if is_gate(load):
                        result = result and pure[load]
                    else:
                        result = result and (load, load_pin) in changed_set
                pure[current] = result
                continue
            stack.append((current, True))
            for load, _ in followers:
                if is_gate(load) and load not in pure:
                    stack.append((load, False))
        return pure[name]

    # Screen on 256 patterns of each density block, and confirm on all of them
    screen = 0
    for block in range(len(old.BLOCKS)):
        screen |= ((1 << 256) - 1) << (block * old.BLOCK)

    def region(net):
        """Gates of a net's fan-out in an order that follows the signal"""
        order = []
        seen = set()
        stack = [(load, False) for load, _ in loads[net] if is_gate(load)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for _, output in outputs(current):
                for load, _ in loads[output]:
                    if is_gate(load) and load not in seen:
                        stack.append((load, False))
        order.reverse()
        return order

    def evaluate(net, gates, value, mask):
        """Values in a net's fan-out when the net takes the given value"""
        values = {net: value & mask}
        for name in gates:
            master, pins = old.netlist.instances[name]
            inputs = {p: values.get(n, old.value(n) & mask) for p, n in pins.items() if not library.is_output(master, p)}
            for pin, output in outputs(name):
                values[output] = library.expression(master, pin).evaluate(inputs, mask)
        return values

    def new_candidates(keys):
        """Nets of the new synthesis that hold new functions, cheapest first"""
        found = []
        seen = set()
        for key in keys:
            stack = [new_endpoints[key]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = new.driver.get(net)
                if driver is None or library.boundary(new.netlist.instances[driver[0]][0]):
                    continue
                cost = copy_cost(net, set())
                if cost:
                    found.append((cost, net, False))
                    found.append((cost + 1, net, True))
                master, pins = new.netlist.instances[driver[0]]
                stack.extend(n for p, n in pins.items() if not library.is_output(master, p))
        return sorted(found, key=lambda item: (item[0], item[1], item[2]))

    # Old nets in the fan-in of the changed inputs, whose driver the layout holds
    cone = {}
    for key in changed:
        stack = [old_endpoints[key]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cone.setdefault(net, set()).add(key)
            driver = old.driver.get(net)
            if driver is None or not is_gate(driver[0]):
                continue
            master, pins = old.netlist.instances[driver[0]]
            stack.extend(n for p, n in pins.items() if not library.is_output(master, p))
    nets = [net for net in cone if old.driver.get(net) and in_layout(old.driver[net][0])]
    print(f"eco_patch: searching {len(nets)} old nets", flush=True)

    remaining = set(changed)
    chosen = []
    while remaining:
        best = None
        candidates = new_candidates(sorted(remaining))
        order = sorted(nets, key=lambda net: (-len(cone[net] & remaining), net))
        for net in order:
            reach = cone[net] & remaining
            if not reach or (best and best[0] >= len(reach)):
                break
            gates = region(net)
            if len(gates) > REGION_LIMIT:
                continue
            for cost, candidate, complement in candidates:
                if best and (best[0], -best[1]) >= (len(reach), -cost):
                    break
                value = new.value(candidate) ^ (new.mask if complement else 0)
                if value & screen == old.value(net) & screen:
                    continue
                values = evaluate(net, gates, value, screen)
                touched = [(load, pin) for name in [net] + [o for g in gates for _, o in outputs(g)]
                           for load, pin in loads[name] if (load, pin) in changed_set]
                if not touched or any(values[old.netlist.instances[load][1][pin]] !=
                                      new.value(new_endpoints[(load, pin)]) & screen for load, pin in touched):
                    continue
                values = evaluate(net, gates, value, new.mask)
                if any(values[old.netlist.instances[load][1][pin]] != new.value(new_endpoints[(load, pin)])
                       for load, pin in touched):
                    continue
                changing = {o for g in gates if is_pure(g) for _, o in outputs(g)}
                if copy_leaves(candidate) & changing:
                    continue
                needed = set()
                for name in reversed(gates):
                    if is_pure(name):
                        continue
                    for _, output in outputs(name):
                        for load, pin in loads[output]:
                            if (is_gate(load) and (is_pure(load) or load in needed)) or (load, pin) in changed_set:
                                needed.add(name)
                copies = [name for name in gates if name in needed]
                movers = {load for source in [net] + [o for g in copies for _, o in outputs(g)]
                          for load, _ in loads[source] if is_gate(load) and is_pure(load)}
                if any(not in_layout(name) for name in set(copies) | movers):
                    continue
                covered = set(touched) & remaining
                total = cost + len(copies)
                if best is None or (len(covered), -total) > (best[0], -best[1]):
                    best = (len(covered), total, net, candidate, complement, gates, copies, covered)
                break
        if best is None:
            break
        count, total, net, candidate, complement, gates, copies, covered = best
        remaining -= covered

        # Move the loads on the changed side onto the new net and the copies
        sources = {net: ("new", candidate, complement)}
        for name in copies:
            for _, output in outputs(name):
                sources[output] = ("copy", name)
        moves = []
        for source_net, source in sources.items():
            for load, pin in loads[source_net]:
                if (is_gate(load) and is_pure(load)) or (load, pin) in changed_set:
                    moves.append((old.driver[source_net], (load, pin), source))
        chosen.append({"net": net, "candidate": candidate, "complement": complement, "copies": copies,
                       "moves": moves, "covered": covered})
        print(f"eco_patch: {net} takes {'the complement of ' if complement else ''}{candidate} in its fan-out, "
              f"with {len(copies)} gates copied, which mends {count} inputs for {total} cells", flush=True)
    return chosen


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$\[\]/:]+", text) and "{" not in text and "}" not in text:
        return "{" + text + "}"
    raise SystemExit(f"FAIL, name {text!r} cannot be written to the patch")


def main():
    parser = argparse.ArgumentParser(description="Write the logic patch that turns a layout's netlist into a new synthesis")
    parser.add_argument("--old-synth", required=True, help="the synthesized netlist that the layout was built from")
    parser.add_argument("--new-synth", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="the netlist written from the layout database")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--clock-pins", nargs="*", default=["CLK", "GATE_CLK"], help="pins that the patch may not change")
    parser.add_argument("--patch", required=True, help="Tcl file to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    library = Library(args.lib)
    print(f"eco_patch: reading {args.old_synth}, {args.new_synth} and {args.layout}", flush=True)
    old = Graph(Netlist(args.old_synth), library)
    new = Graph(Netlist(args.new_synth), library)
    layout = Netlist(args.layout)

    # Compare the cone of every register, clock gate, macro and pad input
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    only_old = sorted(set(i for i, _ in old_endpoints) - set(i for i, _ in new_endpoints))
    only_new = sorted(set(i for i, _ in new_endpoints) - set(i for i, _ in old_endpoints))
    if only_old or only_new:
        for name in only_old:
            print(f"FAIL, register or macro {name} is only in the old synthesis")
        for name in only_new:
            print(f"FAIL, register or macro {name} is only in the new synthesis")
        print("FAIL, the patch copies combinational logic only; added or removed registers need a new layout")
        sys.exit(1)
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            print(f"FAIL, pin {key[0]}/{key[1]} is only in the new synthesis")
            sys.exit(1)
        if new.value(net) != old.value(old_endpoints[key]):
            changed.append(key)
    print(f"eco_patch: {len(changed)} of {len(new_endpoints)} register, macro and pad inputs changed", flush=True)
    if not changed:
        print("FAIL, the two syntheses have the same logic, so there is nothing to patch")
        sys.exit(1)
    for name, pin in changed:
        if pin in args.clock_pins:
            print(f"FAIL, clock pin {name}/{pin} changed; the patch does not rebuild clock trees")
            sys.exit(1)
        if name not in layout.instances:
            print(f"FAIL, {name} is not in the layout")
            sys.exit(1)

    # Find nets of the old synthesis that the layout still drives, by value
    # A gate is taken where the layout holds it by name with the same function, and a
    # register, macro or pad where the layout holds it by name. Values that random
    # patterns could match by chance (almost always 0 or 1) are not taken.
    def in_layout(name):
        master = old.netlist.instances[name][0]
        placed = layout.instances.get(name)
        if placed is None:
            return False
        if library.boundary(master):
            return library.boundary(placed[0])
        return library.kind(placed[0]) == library.kind(master)

    reusable = {}
    reusable_net = {}
    for net, (name, pin) in sorted(old.driver.items()):
        if in_layout(name):
            value = old.value(net)
            if old.informative(value):
                reusable.setdefault(value, (name, pin))
                reusable_net.setdefault(value, net)

    def copy_leaves(net):
        """Old nets that a copy of a net of the new synthesis would read"""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if new.value(current) in reusable:
                leaves.add(reusable_net[new.value(current)])
                continue
            driver = new.driver.get(current)
            if driver is None:
                continue
            master, pins = new.netlist.instances[driver[0]]
            if not library.boundary(master):
                stack.extend(n for p, n in pins.items() if not library.is_output(master, p))
        return leaves

    # Copy logic of the new synthesis, down to reusable nets
    cells = {}
    new_nets = {}
    connections = []
    order = []
    inverters = {}

    def source(net, complement=False):
        """The patch's word for a net of the new synthesis, or for its complement"""
        if complement:
            if net not in inverters:
                word = source(net)
                name = f"{args.prefix}_cell_{len(cells)}"
                cells[("inverter", net)] = name
                order.append(("inverter", net))
                output = f"inverter of {net}"
                new_nets[output] = len(new_nets)
                connections.append((name, library.inverter_output, f"new {new_nets[output]}"))
                connections.append((name, library.inverter_input, word))
                inverters[net] = f"new {new_nets[output]}"
            return inverters[net]
        value = new.value(net)
        if value in reusable:
            name, pin = reusable[value]
            return f"old {tcl_word(name)} {pin}"
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"FAIL, net {net} of the new synthesis has no driver and no match in the layout")
        name, pin = driver
        master, _ = new.netlist.instances[name]
        if library.boundary(master):
            raise SystemExit(f"FAIL, {name}/{pin} has no match in the layout")
        if net not in new_nets:
            new_nets[net] = len(new_nets)
            copy(name)
        return f"new {new_nets[net]}"

    def copy(name):
        if name in cells:
            return
        master, pins = new.netlist.instances[name]
        cells[name] = f"{args.prefix}_cell_{len(cells)}"
        order.append(name)
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin):
                if net not in new_nets:
                    new_nets[net] = len(new_nets)
                connections.append((cells[name], pin, f"new {new_nets[net]}"))
        for pin, net in sorted(pins.items()):
            if not library.is_output(master, pin):
                connections.append((cells[name], pin, source(net)))

    def copy_cost(net, seen):
        """Cells that copying a net of the new synthesis adds"""
        if net in seen or new.value(net) in reusable:
            return 0
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or library.boundary(new.netlist.instances[driver[0]][0]):
            return None
        master, pins = new.netlist.instances[driver[0]]
        total = 1
        for pin, input_net in pins.items():
            if not library.is_output(master, pin):
                cost = copy_cost(input_net, seen)
                if cost is None:
                    return None
                total += cost
        return total

    substitutions = search_substitutions(old, new, library, changed, old_endpoints, new_endpoints,
                                         in_layout, copy_cost, copy_leaves)
    remaining = set(changed)
    patched = []
    for substitution in substitutions:
        words = {"new": source(substitution["candidate"], substitution["complement"])}
        for name in substitution["copies"]:
            master, pins = old.netlist.instances[name]
            copy_name = f"{args.prefix}_cell_{len(cells)}"
            cells[("copy", name)] = copy_name
            order.append(("copy", name))
            for pin, net in sorted(pins.items()):
                if library.is_output(master, pin):
                    new_nets[f"copy of {net}"] = len(new_nets)
                    words[name] = f"new {new_nets[f'copy of {net}']}"
                    connections.append((copy_name, pin, words[name]))
        for name in substitution["copies"]:
            master, pins = old.netlist.instances[name]
            for pin, net in sorted(pins.items()):
                if library.is_output(master, pin):
                    continue
                driver = old.driver.get(net)
                if net == substitution["net"]:
                    word = words["new"]
                elif driver and driver[0] in substitution["copies"]:
                    word = words[driver[0]]
                elif driver and in_layout(driver[0]):
                    word = f"old {tcl_word(driver[0])} {driver[1]}"
                else:
                    raise SystemExit(f"FAIL, input {pin} of {name} comes from no cell of the layout")
                connections.append((cells[("copy", name)], pin, word))
        groups = defaultdict(list)
        for driver, load, origin in substitution["moves"]:
            word = words["new"] if origin[0] == "new" else words[origin[1]]
            groups[(driver, word)].append(load)
        for (driver, word), group in sorted(groups.items()):
            patched.append((driver, group, word, substitution["covered"]))
        remaining -= substitution["covered"]

    # Copy the whole cone of each input that no substitution mends
    endpoints = []
    for name, pin in sorted(remaining):
        endpoints.append((name, pin, source(new_endpoints[(name, pin)])))

    # Write the patch
    def master_of(key):
        if isinstance(key, tuple) and key[0] == "inverter":
            return library.inverter
        if isinstance(key, tuple):
            return layout.instances[key[1]][0]
        return new.netlist.instances[key][0]

    def origin(key):
        return f"{key[0]} of {key[1]}" if isinstance(key, tuple) else key

    with open(args.patch, "w") as patch:
        patch.write("# Logic patch written by scripts/eco_patch.py\n")
        patch.write(f"# from {args.new_synth} against {args.old_synth}\n\n")
        patch.write("set eco_cells {\n")
        for key in order:
            patch.write(f"  {{{cells[key]} {master_of(key)} {{{origin(key)}}}}}\n")
        patch.write("}\n\nset eco_nets {\n")
        for net, index in sorted(new_nets.items(), key=lambda item: item[1]):
            patch.write(f"  {{{index} {args.prefix}_net_{index}}}\n")
        patch.write("}\n\nset eco_connections {\n")
        for cell, pin, word in connections:
            patch.write(f"  {{{cell} {pin} {{{word}}}}}\n")
        patch.write("}\n\nset eco_substitutions {\n")
        for (name, pin), loads, word, covered in patched:
            load_words = " ".join(f"{{{tcl_word(load)} {load_pin}}}" for load, load_pin in sorted(loads))
            patch.write(f"  {{{tcl_word(name)} {pin} {{{word}}} {{{load_words}}}}}\n")
        patch.write("}\n\nset eco_endpoints {\n")
        for name, pin, word in endpoints:
            patch.write(f"  {{{tcl_word(name)} {pin} {{{word}}}}}\n")
        patch.write("}\n\nset eco_buffer_masters {\n")
        patch.write("  " + " ".join(sorted(library.buffers)) + "\n}\n")

    with open(args.report, "w") as report:
        report.write(f"changed inputs {len(changed)}\n")
        for (name, pin), loads, word, covered in patched:
            report.write(f"substitution {name}/{pin} -> {word} at {len(loads)} loads, mends {len(covered)} inputs\n")
            for load, load_pin in sorted(loads):
                report.write(f"  load {load}/{load_pin}\n")
            for endpoint, endpoint_pin in sorted(covered):
                report.write(f"  mends {endpoint}/{endpoint_pin}\n")
        for name, pin, word in endpoints:
            report.write(f"input {name}/{pin} <- {word}\n")
        report.write(f"cells {len(cells)}\n")
        kinds = defaultdict(int)
        for key in order:
            kinds[master_of(key)] += 1
        for master, count in sorted(kinds.items()):
            report.write(f"cell {master} {count}\n")
    print(f"eco_patch: {len(patched)} substitutions mend {len(changed) - len(remaining)} inputs, "
          f"{len(endpoints)} inputs take copied cones; {len(cells)} cells and {len(new_nets)} nets to add", flush=True)
    for (name, pin), loads, word, covered in patched:
        print(f"  {name}/{pin} -> {word} at {len(loads)} loads")
    for name, pin, word in endpoints:
        print(f"  {name}/{pin} <- {word}")


if __name__ == "__main__":
    main()
