#!/usr/bin/env python3
"""ECO cone comparison

usage: eco_cones.py OLD.v NEW.v PATCH.tcl REPORT.txt LIBERTY...

Compares the synthesized netlist of the patched RTL (NEW) with release
1.1's (OLD), and writes the cells of the changed cones as a Tcl patch for
eco_function.tcl.

Synthesis is flat, so the patched RTL comes back with its gates mapped
afresh all over the block, and gate names mean nothing. The netlists are
therefore compared by function. Register outputs, macro outputs, clock
gate outputs and input ports are the leaves, matched by name, and every
net gets a signature from a bit-parallel simulation of random leaf values.
An endpoint (a register, macro or clock gate input, or an output port)
whose signature differs has a changed cone. The patch copies each changed
cone from the new netlist, down to the leaves or to a net that has the
same signature as a net of the old netlist, which it reuses. Signatures
can only show a difference, so the final netlist is proved against the
new one by sign-off's equivalence check.
"""

import collections
import gzip
import os
import random
import re
import subprocess
import sys

# simulation width and leaf biases
WIDTH = 8192
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
# A net is reused only where both values are common in its signature, so
# that a rarely true decode is never taken for another one.
MIN_COUNT = 64

MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
UNNAMED = re.compile(r"^_\d+_$")
CLOCK_PINS = {"CLK"}


# Liberty: output pins and their functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": {}, "pins": set()}
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    cells[cell]["pins"].add(pin)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"can't read the function {text!r}")
    return compile(expression.strip(), text, "eval")


# Verilog netlist from Yosys: one flat module of cell instances
def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    ports = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = statement.split("]")[-1] if width else " ".join(words[1:])
            for name in names.replace(",", " ").split():
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or words[0] in ("module", "wire", "assign"):
            if words[0] == "assign":
                raise ValueError(f"{path} has an assign, which this comparison can't follow")
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.insts = read_netlist(path)
        self.cells = cells
        unknown = sorted({master for master, _ in self.insts.values() if master not in cells})
        if unknown:
            raise ValueError(f"no Liberty view for {unknown}")
        self.driver = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = (None, name)

    def is_leaf_cell(self, master):
        if master.startswith("TIE"):
            return False
        return bool(SEQUENTIAL.match(master)) or None in self.cells[master]["outputs"].values()

    def inputs(self, name):
        master, pins = self.insts[name]
        return {pin: net for pin, net in pins.items() if pin not in self.cells[master]["outputs"]}

    def endpoints(self):
        """Register, macro and clock gate inputs, and output ports."""
        points = {}
        for name, (master, pins) in self.insts.items():
            if self.is_leaf_cell(master):
                for pin, net in self.inputs(name).items():
                    if pin not in CLOCK_PINS:
                        points[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[("<port>", name)] = name
        return points

    def simulate(self, leaf_value):
        """Return each net's signature, with leaf_value giving the leaves'."""
        values = {}
        compiled = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                name, pin = self.driver.get(current, (None, None))
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                if name is None:
                    values[current] = leaf_value(("<port>", current))
                    stack.pop()
                    continue
                master, pins = self.insts[name]
                if self.is_leaf_cell(master):
                    values[current] = leaf_value((name, pin))
                    stack.pop()
                    continue
                waiting = [n for n in self.inputs(name).values() if n not in values and n in self.driver]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (master, pin)
                if master.startswith("TIE"):
                    values[current] = MASK if master.startswith("TIEHI") else 0
                    stack.pop()
                    continue
                if key not in compiled:
                    compiled[key] = compile_function(self.cells[master]["outputs"][pin])
                scope = {p: values.get(n, 0) for p, n in self.inputs(name).items()}
                result = eval(compiled[key], {}, scope)
                values[current] = MASK if result is True or result == 1 and not scope else result & MASK
                stack.pop()
        return values


def smt_function(text, scope):
    """Return a Liberty function as an SMT-LIB term over the pins in scope."""
    tokens = re.findall(r"\w+|[!*+()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"can't read the function {text!r}")
            return inner
        if token in scope:
            return scope[token]
        raise ValueError(f"can't read {token!r} in the function {text!r}")

    term = alternatives()
    if position != len(tokens):
        raise ValueError(f"can't read the function {text!r}")
    return term


def smt_symbol(prefix, name):
    return f"|{prefix}:{name.replace('|', '/')}|"


def smt_netlist(netlist, prefix, leaves):
    """Define every driven net of a netlist as an SMT-LIB function."""
    lines = []
    done = set()

    def leaf(key):
        symbol = smt_symbol("leaf", "/".join(key))
        if symbol not in leaves:
            leaves[symbol] = f"(declare-const {symbol} Bool)"
        return symbol

    for net in netlist.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            symbol = smt_symbol(prefix, current)
            if name is None:
                lines.append(f"(define-fun {symbol} () Bool {leaf(('<port>', current))})")
            else:
                master, _ = netlist.insts[name]
                if master.startswith("TIE"):
                    lines.append(f"(define-fun {symbol} () Bool {'true' if master.startswith('TIEHI') else 'false'})")
                elif netlist.is_leaf_cell(master):
                    lines.append(f"(define-fun {symbol} () Bool {leaf((name, pin))})")
                else:
                    inputs = netlist.inputs(name)
                    waiting = [n for n in inputs.values() if n not in done and n in netlist.driver]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    scope = {p: (smt_symbol(prefix, n) if n in netlist.driver else "false") for p, n in inputs.items()}
                    term = smt_function(netlist.cells[master]["outputs"][pin], scope)
                    lines.append(f"(define-fun {symbol} () Bool {term})")
            done.add(current)
            stack.pop()
    return lines


class Prover:
    """A z3 session that holds both netlists, for questions of equality."""

    def __init__(self, old, new, timeout_ms=20000):
        self.old = old
        self.new = new
        leaves = {}
        old_lines = smt_netlist(old, "old", leaves)
        new_lines = smt_netlist(new, "new", leaves)
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        header = ["(set-logic QF_UF)", f"(set-option :timeout {timeout_ms})"]
        self.process.stdin.write("\n".join(header + list(leaves.values()) + old_lines + new_lines) + "\n")
        self.questions = 0

    def term(self, prefix, netlist, net):
        return smt_symbol(prefix, net) if net in netlist.driver else "false"

    def equal(self, pairs):
        """Return, for each (old net, new net) pair, True where z3 proves the
        two equal for every leaf value and False where it finds a
        difference. Any other answer stops the comparison."""
        for old_net, new_net in pairs:
            self.process.stdin.write(f"(push 1) (assert (xor {self.term('old', self.old, old_net)} "
                                     f"{self.term('new', self.new, new_net)})) (check-sat) (pop 1)\n")
        self.process.stdin.flush()
        answers = []
        for _ in pairs:
            answer = self.process.stdout.readline().strip()
            if answer not in ("sat", "unsat"):
                sys.exit(f"eco_cones: z3 answered {answer!r}, so a comparison is undecided")
            answers.append(answer == "unsat")
        self.questions += len(pairs)
        return answers

    def close(self):
        self.process.stdin.close()
        if self.process.wait() != 0:
            sys.exit("eco_cones: z3 failed")


def random_leaves(seed):
    generator = random.Random(seed)
    cache = {}

    def word(key):
        if key not in cache:
            value = 0
            size = WIDTH // len(BIASES)
            for index, bias in enumerate(BIASES):
                bits = 0
                for bit in range(size):
                    if generator.random() < bias:
                        bits |= 1 << bit
                value |= bits << (index * size)
            cache[key] = value
        return cache[key]
    return word


def popcount(value):
    return bin(value).count("1")


def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)
    if old.ports != new.ports:
        sys.exit("eco_cones: the ports differ, and the change must keep them")
    print(f"eco_cones: {len(old.insts)} cells in the old netlist, {len(new.insts)} in the new one")

    # name the unnamed registers
    # Synthesis numbers a few registers, and the numbers shift with the
    # change. Each is matched to the old one whose inputs have the same
    # signatures. Unnamed registers feed each other, so the matching runs
    # in rounds: an unmatched one's output is held at 0, and a matched one
    # takes its old name's leaf value in the next round.
    leaves = random_leaves(1)

    def input_signature(netlist, values, name):
        master = netlist.insts[name][0]
        return (master, tuple(sorted((pin, values.get(net, 0)) for pin, net in netlist.inputs(name).items() if pin not in CLOCK_PINS)))

    old_names = [name for name, (master, _) in old.insts.items() if UNNAMED.match(name) and old.is_leaf_cell(master)]
    new_names = [name for name, (master, _) in new.insts.items() if UNNAMED.match(name) and new.is_leaf_cell(master)]
    unnamed_count = len(new_names)
    renamed = {}
    for _ in range(8):
        def old_leaf(key):
            return 0 if UNNAMED.match(key[0]) and key[0] not in renamed.values() else leaves(key)

        def new_leaf(key):
            if UNNAMED.match(key[0]):
                return leaves((renamed[key[0]], key[1])) if key[0] in renamed else 0
            return leaves(key)

        old_values = old.simulate(old_leaf)
        new_values = new.simulate(new_leaf)
        old_unnamed = collections.defaultdict(list)
        for name in old_names:
            old_unnamed[input_signature(old, old_values, name)].append(name)
        matched = {}
        for name in new_names:
            found = old_unnamed.get(input_signature(new, new_values, name), [])
            if len(found) == 1:
                matched[name] = found[0]
        if len(set(matched.values())) != len(matched):
            sys.exit("eco_cones: two unnamed registers took one old name")
        if matched == renamed:
            break
        renamed = matched

    # A register whose own cone changed has no match by its inputs. Where
    # exactly one is left on each side, on the same master and clock, the
    # two are the same register.
    left_old = [name for name in old_names if name not in renamed.values()]
    left_new = [name for name, (master, _) in new.insts.items()
                if UNNAMED.match(name) and new.is_leaf_cell(master) and name not in renamed]
    if len(left_old) == 1 and len(left_new) == 1:
        old_master, old_pins = old.insts[left_old[0]]
        new_master, new_pins = new.insts[left_new[0]]
        if old_master == new_master and old_pins.get("CLK") == new_pins.get("CLK"):
            renamed[left_new[0]] = left_old[0]
            print(f"eco_cones: {left_new[0]} is taken as {left_old[0]}, the one unnamed register left on each side")
    # A gate of the new netlist that has an old register's number moves
    # aside, so that the register can take it.
    taken = set(renamed.values())
    for name in list(new.insts):
        if name in taken and name not in renamed:
            moved = f"{name}moved"
            while moved in new.insts:
                moved += "_"
            renamed[name] = moved
    new.insts = {renamed.get(name, name): value for name, value in new.insts.items()}
    new.driver = {net: (renamed.get(name, name) if name is not None else None, pin) for net, (name, pin) in new.driver.items()}
    print(f"eco_cones: {sum(1 for name in renamed if name in new_names)} of {unnamed_count} unnamed registers matched by their inputs")

    # signatures
    old_values = old.simulate(leaves)
    new_values = new.simulate(leaves)
    old_points = old.endpoints()
    new_points = new.endpoints()
    gone = sorted(set(old_points) - set(new_points))
    if gone:
        sys.exit(f"eco_cones: endpoints left the design: {gone[:5]}")
    added_points = sorted(set(new_points) - set(old_points))
    common = sorted(set(new_points) & set(old_points))
    differ = [point for point in common if new_values.get(new_points[point], 0) != old_values.get(old_points[point], 0)]
    same = [point for point in common if point not in set(differ)]
    prover = Prover(old, new)
    proved = prover.equal([(old_points[point], new_points[point]) for point in same])
    changed_points = sorted(differ + [point for point, equal in zip(same, proved) if not equal])
    print(f"eco_cones: {len(differ)} endpoints differ in simulation, and z3 found "
          f"{len(changed_points) - len(differ)} more among the {len(same)} that simulated alike")
    added_registers = sorted({name for name, pin in added_points})

    # reusable old nets, by signature
    # Nets that a buffer drives are left out, since the floorplan removes
    # synthesis buffers.
    old_by_value = {}
    for net, (name, pin) in old.driver.items():
        value = old_values.get(net, 0)
        count = popcount(value)
        if count < MIN_COUNT or WIDTH - count < MIN_COUNT:
            continue
        if name is not None and old.insts[name][0].startswith(("BUF", "HB")):
            continue
        old_by_value.setdefault(value, net)

    # copy the changed cones
    # A net of a changed cone is reached through the old netlist's net where
    # z3 proves the two equal, and is otherwise copied with its driver, whose
    # inputs are then looked at in the next round.
    new_cells = []
    new_nets = {}
    reused = {}
    rejected = 0

    # Synthesis buffers are followed through, since the floorplan removes
    # them and repair buffers the nets again where they need it.
    alias = {}

    def copy(net):
        if net in new_nets or net in alias:
            return []
        name = new.driver[net][0]
        if new.insts[name][0].startswith("BUF"):
            alias[net] = new.inputs(name)["A"]
            return [alias[net]]
        new_nets[net] = f"eco_net_{len(new_nets)}"
        new_cells.append(name)
        return list(new.inputs(name).values())

    for name in added_registers:
        master, pins = new.insts[name]
        new_cells.append(name)
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                new_nets[net] = f"eco_net_{len(new_nets)}"
    pending = [net for name in added_registers for pin, net in new.inputs(name).items() if pin not in CLOCK_PINS]
    pending += [new_points[point] for point in changed_points]
    seen = set()
    while pending:
        candidates = []
        following = []
        for net in pending:
            if net in seen:
                continue
            seen.add(net)
            if net not in new.driver:
                raise ValueError(f"{net} has no driver")
            name, pin = new.driver[net]
            if name is None or new.is_leaf_cell(new.insts[name][0]):
                continue
            value = new_values.get(net, 0)
            if value in old_by_value:
                candidates.append((old_by_value[value], net))
            else:
                following += copy(net)
        for (old_net, net), equal in zip(candidates, prover.equal(candidates)):
            if equal:
                reused[net] = old_net
            else:
                rejected += 1
                following += copy(net)
        pending = following
    prover.close()

    def source(net):
        """Return how the patch reaches a net of the new netlist."""
        while net in alias:
            net = alias[net]
        name, pin = new.driver[net]
        if name is None:
            return ("port", net)
        if new.is_leaf_cell(new.insts[name][0]) and name in old.insts:
            return ("pin", name, pin)
        if net in reused:
            old_name, old_pin = old.driver[reused[net]]
            return ("port", reused[net]) if old_name is None else ("pin", old_name, old_pin)
        return ("net", new_nets[net])

    # the patch as Tcl
    # New gates take a prefix, since gate numbers of the two netlists
    # overlap. New registers keep their names, which equivalence matches.
    def cell_name(name):
        return name if name in added_registers else f"eco{name}"

    def tcl_source(item):
        if item[0] == "net":
            return f"net {item[1]}"
        if item[0] == "port":
            return f"port {{{item[1]}}}"
        return f"pin {{{item[1]}}} {item[2]}"

    lines = [
        "# ECO patch: the changed cones of the patched RTL",
        f"# generated by scripts/eco_cones.py from {os.path.relpath(new_path)} against {os.path.relpath(old_path)}",
        "",
        "# new cells: name master",
    ]
    for name in new_cells:
        lines.append(f"eco_cell {{{cell_name(name)}}} {new.insts[name][0]}")
    lines += ["", "# outputs of new cells: cell pin net"]
    for name in new_cells:
        master, pins = new.insts[name]
        for pin, net in sorted(pins.items()):
            if pin in cells[master]["outputs"]:
                lines.append(f"eco_output {{{cell_name(name)}}} {pin} {new_nets[net]}")
    lines += ["", "# inputs of new cells: cell pin source (clock pins join the tree later)"]
    for name in new_cells:
        for pin, net in sorted(new.inputs(name).items()):
            if pin in CLOCK_PINS:
                lines.append(f"eco_clock {{{cell_name(name)}}} {pin} {tcl_source(source(net))}")
            else:
                lines.append(f"eco_input {{{cell_name(name)}}} {pin} {tcl_source(source(net))}")
    lines += ["", "# changed endpoints: cell pin source"]
    for name, pin in changed_points:
        item = tcl_source(source(new_points[(name, pin)]))
        if name == "<port>":
            lines.append(f"eco_port {{{pin}}} {item}")
        else:
            lines.append(f"eco_rewire {{{name}}} {pin} {item}")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    def kind(master):
        return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)

    gates = [name for name in new_cells if name not in added_registers]
    counts = collections.Counter(kind(new.insts[name][0]) for name in gates)
    report = [
        f"old netlist: {os.path.relpath(old_path)}, {len(old.insts)} cells",
        f"new netlist: {os.path.relpath(new_path)}, {len(new.insts)} cells",
        f"signatures: {WIDTH} random patterns, leaf biases {', '.join(str(b) for b in BIASES)}",
        f"unnamed registers matched by their inputs: {sum(1 for name in renamed if name in new_names)} of {unnamed_count}",
        f"endpoints compared: {len(set(new_points) & set(old_points))}",
        f"endpoints whose cone changed: {len(changed_points)}",
    ]
    report += [f"  {name} {pin}" for name, pin in changed_points]
    report.append(f"registers added: {len(added_registers)}")
    report += [f"  {name} {new.insts[name][0]}" for name in added_registers]
    report.append(f"gates added: {len(gates)} ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))})")
    report.append(f"old nets reused inside the changed cones: {len(set(reused.values()))}, "
                  f"proved equal by z3; {rejected} nets that simulated alike were disproved and copied")
    report.append(f"z3 questions: {prover.questions}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
