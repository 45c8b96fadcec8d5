#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py    functional patch onto spare cells from new RTL
# ----------------------------------------------------------------------------
"""Derive a metal-only patch from the netlist of the new RTL.

Registers are paired by name. Random simulation of both netlists finds the
registers whose next state changed and the new ones, and the nets of the
new netlist that the base layout already carries. Each changed cone is cut
at those nets, mapped onto the spare functions, assigned to the nearest
free spares that keep the spare distance, and written as a patch for the
ECO stage.
"""

import argparse
import hashlib
import itertools
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, Netlist, read_liberty  # noqa: E402

sys.setrecursionlimit(100000)

WORDS = 6
WORD = 1024
WIDTH = WORDS * WORD
MASK = (1 << WIDTH) - 1
EXACT_SUPPORT = 16
MATCH_SUPPORT = 64

# Inputs held in functional mode
HELD = {"scan_en": 0, "test_mode": 0}


# ============================================================================
# Liberty functions
# ============================================================================

def tokens(text):
    for match in re.finditer(r"\s*([A-Za-z_][\w\[\]]*|[!'&*|+^()01])", text):
        yield match.group(1)


def parse_function(text):
    """Expression tree of a Liberty function: ('var', n), ('const', v),
    ('not', x), ('and', [..]), ('or', [..]), ('xor', [..])."""
    items = list(tokens(text))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        parts = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            parts.append(primary())
        return parts[0] if len(parts) == 1 else ("and", parts)

    def expr_xor():
        parts = [expr_and()]
        while peek() == "^":
            take()
            parts.append(expr_and())
        return parts[0] if len(parts) == 1 else ("xor", parts)

    def expr_or():
        parts = [expr_xor()]
        while peek() in ("|", "+"):
            take()
            parts.append(expr_xor())
        return parts[0] if len(parts) == 1 else ("or", parts)

    node = expr_or()
    if position != len(items):
        raise ValueError(f"cannot read the function {text!r}")
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    parts = [evaluate(part, values, mask) for part in node[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(part) for part in node[1]))


# ============================================================================
# Simulation
# ============================================================================

def source_word(key, seed):
    """Random bits of one source, a block each of several densities."""
    rng = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
    word = 0
    for index, (count, combine) in enumerate(((1, None), (1, None), (3, "and"), (3, "or"), (5, "and"), (5, "or"))):
        draws = [rng.getrandbits(WORD) for _ in range(count)]
        block = draws[0]
        for draw in draws[1:]:
            block = block & draw if combine == "and" else block | draw
        word |= block << (index * WORD)
    return word


class Logic:
    """A netlist as functions of its sources: input ports, register outputs
    and the outputs of macros, latches and clock gates."""

    def __init__(self, design, label):
        self.design = design
        self.label = label
        self.netlist = design.netlist
        self.cells = design.cells
        self.functions = {}
        self.registers = {}
        self.sources = {}
        for inst, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if cell.is_flop:
                self.registers[register_key(inst)] = inst
            for pin, net in pins.items():
                if cell.pins.get(pin.split("[")[0]) != "output":
                    continue
                text = cell.functions.get(pin.split("[")[0])
                if cell.is_flop or cell.is_gate or cell.is_macro or text is None or "IQ" in text:
                    if cell.is_flop:
                        key = "reg:" + register_key(inst)
                        inverted = text is not None and "IQN" in text
                        self.sources[net] = (key, inverted)
                    elif cell.is_macro:
                        self.sources[net] = (f"macro:{inst}/{pin}", False)
                    else:
                        self.sources[net] = (f"cell:{inst}/{pin}", False)
                    continue
                self.functions[net] = (inst, parse_cached(text))
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            for bit in self.netlist.port_bits(port):
                self.sources[self.netlist.net(bit)] = ("port:" + bit, False)

    def pins_of(self, inst):
        return self.netlist.instances[inst][1]

    def cell_of(self, inst):
        return self.cells[self.netlist.instances[inst][0]]

    def inputs(self, net):
        """Input nets of the gate that drives a net."""
        inst, node = self.functions[net]
        pins = self.pins_of(inst)
        return [pins[name] for name in sorted(variables(node)) if name in pins]

    def value(self, net, words, cache, mask=MASK):
        """Bits of a net, from the source words; iterative to any depth."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                cache[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.sources:
                key, inverted = self.sources[current]
                bits = words(key)
                cache[current] = (mask ^ bits) if inverted else bits
                stack.pop()
                continue
            if current not in self.functions:
                # An undriven net reads 0, as in sign-off's comparison.
                cache[current] = 0
                stack.pop()
                continue
            inst, node = self.functions[current]
            pins = self.pins_of(inst)
            missing = [pins[name] for name in variables(node) if name in pins and pins[name] not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {name: cache[pins[name]] if name in pins else 0 for name in variables(node)}
            cache[current] = evaluate(node, values, mask)
            stack.pop()
        return cache[net]

    def support(self, net, limit=None):
        """Source keys that a net depends on, structurally."""
        seen = set()
        keys = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            if current in self.sources:
                keys.add(self.sources[current][0])
                if limit is not None and len(keys) > limit:
                    return None
                continue
            if current in self.functions:
                stack.extend(self.inputs(current))
        return keys


PARSED = {}


def parse_cached(text):
    if text not in PARSED:
        PARSED[text] = parse_function(text)
    return PARSED[text]


def register_key(inst):
    return inst.split("$")[0]


# ============================================================================
# Decision diagrams
# ============================================================================

class Limit(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams, for exact comparison of
    cones too wide to simulate over every input."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.order = {}

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.make(self.order[key], 0, 1)

    def make(self, var, low, high):
        if low == high:
            return low
        entry = (var, low, high)
        node = self.unique.get(entry)
        if node is None:
            if len(self.nodes) > self.limit:
                raise Limit()
            node = len(self.nodes)
            self.nodes.append(entry)
            self.unique[entry] = node
        return node

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        var = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])

        def cofactors(node):
            entry = self.nodes[node]
            return (entry[1], entry[2]) if entry[0] == var else (node, node)

        f0, f1 = cofactors(f)
        g0, g1 = cofactors(g)
        h0, h1 = cofactors(h)
        result = self.make(var, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def apply(self, node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.negate(self.apply(node[1], values))
        parts = [self.apply(part, values) for part in node[1]]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result = self.ite(result, part, 0)
            elif kind == "or":
                result = self.ite(result, 1, part)
            else:
                result = self.ite(result, self.negate(part), part)
        return result

    def build(self, logic, net, memo):
        """Diagram of a net of a netlist, from its sources."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                memo[current] = 1 if current == "1'b1" else 0
            elif current in logic.sources:
                key, inverted = logic.sources[current]
                held = key[5:] if key.startswith("port:") else None
                if held in HELD:
                    node = HELD[held]
                else:
                    node = self.variable(key)
                memo[current] = self.negate(node) if inverted else node
            elif current not in logic.functions:
                memo[current] = 0
            else:
                inst, function = logic.functions[current]
                pins = logic.pins_of(inst)
                missing = [pins[name] for name in variables(function) if name in pins and pins[name] not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: memo[pins[name]] if name in pins else 0 for name in variables(function)}
                memo[current] = self.apply(function, values)
            stack.pop()
        return memo[net]


# ============================================================================
# Comparison
# ============================================================================

DATA_PINS = ("D", "RESET_B", "SET_B", "DE")


class Comparison:
    def __init__(self, base, new, seed):
        self.base = base
        self.new = new
        self.seed = seed
        self.word_cache = {}
        self.base_values = {}
        self.new_values = {}
        self.register_nodes = 20000

    def words(self, key):
        held = key[5:] if key.startswith("port:") else None
        if held in HELD:
            return MASK if HELD[held] else 0
        if key not in self.word_cache:
            self.word_cache[key] = source_word(key, self.seed)
        return self.word_cache[key]

    def base_value(self, net):
        return self.base.value(net, self.words, self.base_values)

    def new_value(self, net):
        return self.new.value(net, self.words, self.new_values)

    def all_base(self):
        """Every net of the base, by value, with complements beside."""
        table = defaultdict(list)
        nets = set(self.base.functions) | set(self.base.sources)
        for net in sorted(nets):
            table[self.base_value(net)].append(net)
        return table

    def exact(self, new_net, base_net, inverted=False, limit=EXACT_SUPPORT, nodes=200000):
        """True or False where the joint support is small enough to try
        every input or the diagrams stay small, else None."""
        new_keys = self.new.support(new_net, limit)
        base_keys = self.base.support(base_net, limit) if new_keys is not None else None
        if base_keys is None:
            return self.diagram_equal(new_net, base_net, inverted, nodes) if nodes else None
        keys = sorted((new_keys | base_keys) - {"port:" + name for name in HELD})
        if len(keys) > limit:
            return None
        size = 1 << len(keys)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(keys):
            block = ((1 << (1 << index)) - 1) << (1 << index)
            period = 1 << (index + 1)
            word = 0
            for start in range(0, size, period):
                word |= block << start
            patterns[key] = word & mask

        def words(key):
            held = key[5:] if key.startswith("port:") else None
            if held in HELD:
                return mask if HELD[held] else 0
            return patterns[key]

        new_bits = self.new.value(new_net, words, {}, mask)
        base_bits = self.base.value(base_net, words, {}, mask)
        if inverted:
            base_bits ^= mask
        return new_bits == base_bits

    def diagram_equal(self, new_net, base_net, inverted=False, limit=200000):
        """Exact comparison by decision diagrams; None where they grow past
        the limit."""
        diagrams = Diagrams(limit)
        try:
            first = diagrams.build(self.new, new_net, {})
            second = diagrams.build(self.base, base_net, {})
            if inverted:
                second = diagrams.negate(second)
        except (Limit, RecursionError):
            return None
        return first == second

    def base_equal(self, first, second, limit=200000):
        diagrams = Diagrams(limit)
        try:
            return diagrams.build(self.base, first, {}) == diagrams.build(self.base, second, {})
        except (Limit, RecursionError):
            return False

    def fresh(self):
        """Nets of the new netlist that depend on a new register."""
        new_keys = {"reg:" + key for key in self.new.registers if key not in self.base.registers}
        marked = {}
        for net in list(self.new.functions) + list(self.new.sources):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in marked:
                    stack.pop()
                    continue
                if current in self.new.sources:
                    marked[current] = self.new.sources[current][0] in new_keys
                    stack.pop()
                    continue
                if current not in self.new.functions:
                    marked[current] = False
                    stack.pop()
                    continue
                inputs = self.new.inputs(current)
                missing = [item for item in inputs if item not in marked]
                if missing:
                    stack.extend(missing)
                    continue
                marked[current] = any(marked[item] for item in inputs)
                stack.pop()
        return marked

    def registers(self):
        """Changed data pins of paired registers, the new registers, and how
        each unchanged pin was judged."""
        fresh = self.fresh()
        changed = []
        new_only = []
        judged = defaultdict(int)
        for key, inst in sorted(self.new.registers.items()):
            pins = self.new.pins_of(inst)
            if key not in self.base.registers:
                new_only.append(key)
                continue
            base_pins = self.base.pins_of(self.base.registers[key])
            for pin in DATA_PINS:
                if pin not in pins:
                    continue
                if pin not in base_pins:
                    raise ValueError(f"register {key} has {pin} in the new netlist only")
                if self.new_value(pins[pin]) != self.base_value(base_pins[pin]):
                    changed.append((key, pin, "simulation"))
                    continue
                verdict = self.exact(pins[pin], base_pins[pin], limit=16, nodes=self.register_nodes)
                if verdict is False:
                    changed.append((key, pin, "exhaustive"))
                elif verdict is True:
                    judged["exhaustive"] += 1
                elif fresh.get(pins[pin]):
                    changed.append((key, pin, "reads a new register"))
                else:
                    judged["random"] += 1
        base_only = sorted(key for key in self.base.registers
                           if key not in self.new.registers and not key.startswith("spare_"))
        return changed, new_only, base_only, dict(judged)


# ============================================================================
# Cut points
# ============================================================================

BALANCE = 8


class Cone:
    """The new logic behind the changed pins, cut at nets of the base."""

    def __init__(self, comparison, prefer):
        self.comparison = comparison
        self.prefer = prefer
        self.table = comparison.all_base()
        self.fresh = comparison.fresh()
        self.new_keys = {key for key in comparison.new.registers if key not in comparison.base.registers}
        self.leaves = {}
        self.gates = {}
        self.proofs = defaultdict(int)
        self.twins = {}
        self.strong = None
        self.held = set()

    def rectify(self, new_net, old_net, candidates):
        """A changed pin as its old net joined with one or two literals:
        ('or2', O, x, y) for O | x & y, ('and2', O, x, y) for O & !(x & y),
        ('or1', O, x) and ('and1', O, x); None if no such form holds."""
        comparison = self.comparison
        diagrams = Diagrams(400000)
        try:
            target = diagrams.build(comparison.new, new_net, {})
            old = diagrams.build(comparison.base, old_net, {})
            literals = []
            for name, kind, label in candidates:
                logic = comparison.base if kind == "base" else comparison.new
                node = diagrams.build(logic, name, {})
                literals.append(((label, False), node))
                if kind == "base":
                    literals.append(((label, True), diagrams.negate(node)))
            ite = diagrams.ite
            for literal, node in literals:
                if ite(old, 1, node) == target:
                    return ("or1", old_net, literal)
                if ite(old, node, 0) == target:
                    return ("and1", old_net, literal)
            for (first, one), (second, two) in itertools.combinations(literals, 2):
                both = ite(one, two, 0)
                if ite(old, 1, both) == target:
                    return ("or2", old_net, first, second)
                if ite(old, diagrams.negate(both), 0) == target:
                    return ("and2", old_net, first, second)
        except (Limit, RecursionError):
            return None
        return None

    def complement(self, base_net):
        """A base net that is proved the complement of another, or None."""
        if base_net in self.twins:
            return self.twins[base_net]
        comparison = self.comparison
        value = comparison.base_value(base_net)
        twin = None
        for candidate in sorted(self.table.get(MASK ^ value, [])):
            if candidate == base_net or candidate in self.held:
                continue
            diagrams = Diagrams(200000)
            try:
                first = diagrams.build(comparison.base, base_net, {})
                second = diagrams.build(comparison.base, candidate, {})
            except (Limit, RecursionError):
                continue
            if first == diagrams.negate(second):
                twin = candidate
                break
        self.twins[base_net] = twin
        return twin

    def base_match(self, net):
        comparison = self.comparison
        value = comparison.new_value(net)
        ones = bin(value).count("1")
        balanced = BALANCE <= ones <= WIDTH - BALANCE
        held = {"port:" + name for name in HELD}
        keys = comparison.new.support(net, MATCH_SUPPORT + len(HELD))
        keys = keys - held if keys is not None else None
        for inverted, key in ((False, value), (True, MASK ^ value)):
            for candidate in self.prefer(self.table.get(key, []), net):
                base_keys = comparison.base.support(candidate, MATCH_SUPPORT + len(HELD))
                base_keys = base_keys - held if base_keys is not None else None
                # A match reads the same sources. Small cones are compared
                # over every input, larger ones rest on the random words and
                # on the equivalence of the patched netlist.
                # Supports may differ by sources that one side reads
                # redundantly; the decision diagrams then judge.
                if keys is None or base_keys is None:
                    if keys != base_keys:
                        continue
                elif keys != base_keys:
                    if len(keys ^ base_keys) > 4 or not balanced and len(keys | base_keys) > MATCH_SUPPORT:
                        continue
                    if comparison.diagram_equal(net, candidate, inverted):
                        self.proofs["diagrams"] += 1
                        return candidate, inverted
                    continue
                if keys is not None and len(keys) <= EXACT_SUPPORT:
                    if comparison.exact(net, candidate, inverted):
                        self.proofs["exhaustive"] += 1
                        return candidate, inverted
                    continue
                verdict = comparison.diagram_equal(net, candidate, inverted)
                if verdict:
                    self.proofs["diagrams"] += 1
                    return candidate, inverted
                if verdict is None and balanced:
                    self.proofs["random"] += 1
                    return candidate, inverted
        return None

    def resolve(self, net, target=False):
        """Leaf or gate for a net of the new netlist."""
        if net in self.leaves or net in self.gates:
            return
        new = self.comparison.new
        if net in ("1'b0", "1'b1"):
            self.leaves[net] = ("const", int(net[-1]))
            return
        if net in new.sources:
            key, inverted = new.sources[net]
            if key.startswith("reg:") and key[4:] in self.new_keys:
                self.leaves[net] = ("new", key[4:], inverted)
                return
        if not self.fresh.get(net):
            value = self.comparison.new_value(net)
            if value in (0, MASK) and self.comparison.new.support(net, EXACT_SUPPORT) is not None:
                keys = self.comparison.new.support(net, EXACT_SUPPORT)
                if not keys or self.comparison.exact(net, "1'b1" if value else "1'b0"):
                    self.leaves[net] = ("const", 1 if value else 0)
                    return
            if not target:
                match = self.base_match(net)
                if match and (net in new.sources or self.strong is None or self.strong(match[0])):
                    self.leaves[net] = ("base",) + match
                    return
        if net not in new.functions:
            raise ValueError(f"net {net} of the new netlist has no driver and no match in the base")
        inst, node = new.functions[net]
        self.gates[net] = (inst, node)
        for item in new.inputs(net):
            self.resolve(item)


# ============================================================================
# Mapping onto the spare functions
# ============================================================================

# Spare functions and their pins, inputs first
SPARE_PINS = {
    "inv":   (("A",), "Y"),
    "buf":   (("A",), "X"),
    "nand2": (("A", "B"), "Y"),
    "nor2":  (("A", "B"), "Y"),
    "aoi21": (("A1", "A2", "B1"), "Y"),
    "oai21": (("A1", "A2", "B1"), "Y"),
    "xor2":  (("A", "B"), "X"),
    "mux2":  (("A0", "A1", "S"), "X"),
}


class Mapper:
    """A cone as spare gates. A literal is (signal, inverted); a signal is
    a leaf name or the number of a mapped gate."""

    def __init__(self, cone):
        self.cone = cone
        self.gates = []
        self.made = {}
        self.literals = {}

    def gate(self, function, inputs):
        key = (function, tuple(inputs))
        if key not in self.made:
            self.gates.append((function, list(inputs)))
            self.made[key] = len(self.gates) - 1
        return (self.made[key], False)

    def free(self, literal):
        """A literal that needs no gate: a leaf of either sense, or the
        input of an inverter that is already made."""
        signal, inverted = literal
        if isinstance(signal, str):
            return True
        function, inputs = self.gates[signal]
        return function == "inv" or not inverted

    def sense(self, literal, inverted):
        """A literal of the wanted sense, from an existing one."""
        signal, own = literal
        want = own != inverted
        if isinstance(signal, str):
            return (signal, want)
        if not want:
            return (signal, False)
        function, inputs = self.gates[signal]
        if function == "inv":
            return inputs[0]
        return self.gate("inv", [(signal, False)])

    def literal(self, net):
        """The literal of a net of the new netlist, through its inverters
        and buffers."""
        if net in self.literals:
            return self.literals[net]
        cone = self.cone
        if net in cone.leaves:
            leaf = cone.leaves[net]
            if leaf[0] == "base":
                result = (f"base:{leaf[1]}", leaf[2])
            elif leaf[0] == "new":
                result = (f"new:{leaf[1]}", leaf[2])
            else:
                result = (f"const:{leaf[1]}", False)
        else:
            inst, node = cone.gates[net]
            pins = cone.comparison.new.pins_of(inst)
            tree = substitute(node, pins)
            result = self.build(tree)
        self.literals[net] = result
        return result

    def build(self, tree, inverted=False):
        kind = tree[0]
        if kind == "net":
            return self.sense(self.literal(tree[1]), inverted)
        if kind == "lit":
            return self.sense(tree[1], inverted)
        if kind == "const":
            return (f"const:{tree[1] ^ int(inverted)}", False)
        if kind == "not":
            return self.build(tree[1], not inverted)
        parts = tree[1]
        if kind == "xor":
            first = self.build(parts[0])
            rest = self.build(("xor", parts[1:])) if len(parts) > 2 else self.build(parts[1])
            return self.sense(self.gate("xor2", [first, rest]), inverted)
        mux = self.match_mux(tree)
        if mux:
            low, high, select = mux
            return self.sense(self.gate("mux2", [self.build(low), self.build(high), self.build(select)]), inverted)
        if len(parts) == 1:
            return self.build(parts[0], inverted)
        # AND and OR are one shape under De Morgan: an OR is an AND of the
        # inverted parts, inverted.
        if kind == "or":
            parts = [("not", part) for part in parts]
            inverted = not inverted
        return self.build_and(parts, inverted)

    def canonical(self, literal):
        """A literal through made inverters, and base nets by the first of
        their complementary pair."""
        signal, inverted = literal
        while isinstance(signal, int) and self.gates[signal][0] == "inv":
            signal, own = self.gates[signal][1][0]
            inverted = inverted != (not own)
        if isinstance(signal, str) and signal.startswith("base:"):
            twin = self.cone.complement(signal[5:])
            if twin is not None and twin < signal[5:]:
                return ("base:" + twin, not inverted)
        return (signal, inverted)

    def plain_literal(self, part):
        if part[0] == "net":
            return self.canonical(self.literal(part[1]))
        if part[0] == "not" and part[1][0] == "net":
            signal, inverted = self.canonical(self.literal(part[1][1]))
            return (signal, not inverted)
        return None

    def materialize(self):
        """Inverters for every inverted leaf that a gate reads."""
        index = 0
        while index < len(self.gates):
            function, inputs = self.gates[index]
            for position, (signal, inverted) in enumerate(inputs):
                if isinstance(signal, str) and inverted and signal.startswith("base:") \
                        and self.cone.complement(signal[5:]) is not None:
                    inputs[position] = ("base:" + self.cone.complement(signal[5:]), False)
                elif isinstance(signal, str) and inverted and not signal.startswith("const:"):
                    inputs[position] = self.gate("inv", [(signal, False)])
                elif isinstance(signal, str) and signal.startswith("const:") and inverted:
                    inputs[position] = (f"const:{1 - int(signal[6:])}", False)
            index += 1

    def output(self, literal):
        """The literal of a target as a signal of its own sense."""
        signal, inverted = literal
        if inverted and isinstance(signal, str) and signal.startswith("base:") \
                and self.cone.complement(signal[5:]) is not None:
            return ("base:" + self.cone.complement(signal[5:]), False)
        if inverted and isinstance(signal, str) and not signal.startswith("const:"):
            return self.gate("inv", [(signal, False)])
        if inverted and isinstance(signal, str):
            return (f"const:{1 - int(signal[6:])}", False)
        if inverted:
            return self.gate("inv", [(signal, False)])
        return literal

    def match_mux(self, tree):
        """(low, high, select) of OR(AND(x, s), AND(y, NOT s)), else None."""
        if tree[0] != "or" or len(tree[1]) != 2:
            return None
        first, second = tree[1]
        if first[0] != "and" or second[0] != "and" or len(first[1]) != 2 or len(second[1]) != 2:
            return None
        for index in (0, 1):
            for other in (0, 1):
                select = self.plain_literal(first[1][index])
                inverse = self.plain_literal(second[1][other])
                if select and inverse and select[0] == inverse[0] and select[1] != inverse[1]:
                    return second[1][1 - other], first[1][1 - index], first[1][index]
        return None

    def build_and(self, parts, inverted):
        """AND of the parts, or its inverse."""
        parts = sorted(parts, key=lambda part: not is_or(part))
        if len(parts) > 2:
            head = self.build_and(parts[:-1], False)
            parts = [("lit", head), parts[-1]]
        first, second = parts
        if inverted:
            # NOT(AND(OR(a, b), c)) is an oai21.
            for one, other in ((first, second), (second, first)):
                ored = or_parts(one)
                if ored and len(ored) == 2:
                    return self.gate("oai21", [self.build_part(ored[0]), self.build_part(ored[1]), self.build_part(other)])
            return self.gate("nand2", [self.build_part(first), self.build_part(second)])
        # AND(NOT a, NOT b) is a nor2, and AND(NOT(AND(a, b)), NOT c) an aoi21.
        for one, other in ((first, second), (second, first)):
            anded = and_parts(negated(one))
            if anded and len(anded) == 2:
                return self.gate("aoi21", [self.build_part(anded[0]), self.build_part(anded[1]),
                                           self.build_part(negated(other))])
        low_first = self.build_part(negated(first))
        low_second = self.build_part(negated(second))
        return self.gate("nor2", [low_first, low_second])

    def build_part(self, part):
        if part[0] == "lit":
            return part[1]
        return self.build(part)


def substitute(node, pins):
    """A Liberty tree with its pins replaced by nets."""
    kind = node[0]
    if kind == "var":
        net = pins.get(node[1])
        return ("const", 0) if net is None else ("net", net)
    if kind == "const":
        return node
    if kind == "not":
        return ("not", substitute(node[1], pins))
    return (kind, [substitute(part, pins) for part in node[1]])


def negated(part):
    if part[0] == "not":
        return part[1]
    if part[0] == "lit":
        signal, inverted = part[1]
        return ("lit", (signal, not inverted)) if isinstance(signal, str) else ("not", part)
    return ("not", part)


def is_or(part):
    return part[0] == "or" or (part[0] == "not" and part[1][0] == "and")


def or_parts(part):
    if part[0] == "or":
        return part[1]
    if part[0] == "not" and part[1][0] == "and":
        return [negated(item) for item in part[1][1]]
    return None


def and_parts(part):
    if part[0] == "and":
        return part[1]
    if part[0] == "not" and part[1][0] == "or":
        return [negated(item) for item in part[1][1]]
    return None




# ============================================================================
# Layout
# ============================================================================

class Layout:
    """Places, spares, clock domains and scan links of the base layout."""

    def __init__(self, def_path, settings_path, lefs, base):
        from check_floorplan import read_def, read_lefs, read_settings, tcl_list
        from check_spares import keepout_boxes, reach_cells, cell_centre
        import numpy
        self.numpy = numpy
        self.layout = read_def(def_path)
        self.settings = read_settings(settings_path, "compact")
        self.sizes, _ = read_lefs(lefs)
        self.scale = self.layout["units"]
        self.reach = float(self.settings["spare_reach"])
        self.held = self.layout.get("held_nets", set())
        self.base = base
        components = self.layout["components"]
        self.place = {name.replace("\\", ""): cell_centre(entry, self.sizes, self.scale)
                      for name, entry in components.items() if entry["place"]}
        self.held = {name.replace("\\", "") for name in self.held}
        self.spares = defaultdict(list)
        for name in components:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match and match.group(2) != "tie":
                self.spares[match.group(2)].append(name)
        spare_names = {name for names in self.spares.values() for name in names}
        spare_names |= {name for name in components if name.startswith("spare_")}
        keepouts = keepout_boxes(self.settings, self.sizes, self.layout)
        logic, _ = reach_cells(self.settings, self.sizes, self.layout, spare_names, keepouts)
        self.points = numpy.array([self.place[name.replace("\\", "")] for name in logic])
        self.cover = {}
        self.reached = {}
        for function, names in self.spares.items():
            count = numpy.zeros(len(self.points), dtype=int)
            for name in names:
                x, y = self.place[name]
                inside = (abs(self.points[:, 0] - x) + abs(self.points[:, 1] - y)) <= self.reach
                self.reached[name] = inside
                count += inside
            self.cover[function] = count
        self.used = set()
        self.sink_cache = {}

    def position_of_net(self, net):
        """Place of the driver of a base net, or of its first load."""
        driver = self.base.design.driver.get(net)
        if driver and driver[0] in self.place:
            return self.place[driver[0]]
        for inst, _ in self.base.design.loads.get(net, []):
            if inst in self.place:
                return self.place[inst]
        return None

    def note_use(self, name):
        function = name.split("_", 2)[2]
        if name in self.reached:
            self.cover[function] = self.cover[function] - self.reached[name]

    def keeps_cover(self, name, function):
        return not (self.reached[name] & (self.cover[function] < 2)).any()

    def leaf_sinks(self, root):
        """Places of the flops on leaves of drive 8 or more under a gate,
        which the ECO stage takes a used spare flop's clock from."""
        if root in self.sink_cache:
            return self.sink_cache[root]
        design = self.base.design
        places = []
        for inst, (cell_name, pins) in design.netlist.instances.items():
            if inst.startswith("spare_") or not re.search(r"__s?df", cell_name) or inst not in self.place:
                continue
            net = pins.get("CLK")
            driver = design.driver.get(net)
            if driver is None or driver[0] is None:
                continue
            match = re.search(r"_(\d+)$", design.netlist.instances[driver[0]][0])
            if match and int(match.group(1)) >= 8 and self.clock_root(net) == root:
                places.append(self.place[inst])
        self.sink_cache[root] = places
        return places

    def peek(self, function, where):
        ranked = sorted((abs(self.place[name][0] - where[0]) + abs(self.place[name][1] - where[1]), name)
                        for name in self.spares[function] if name not in self.used)
        return ranked[0][1], ranked[0][0], True

    def take_name(self, name):
        self.used.add(name)
        self.note_use(name)

    def take(self, function, where, root=None):
        """The nearest free spare of a function whose use keeps every cell
        within the spare distance of another; the nearest free one where
        none does. A flop needs a leaf of its gate within reach."""
        names = [name for name in self.spares[function] if name not in self.used]
        if root is not None:
            sinks = self.leaf_sinks(root)
            names = [name for name in names
                     if any(abs(x - self.place[name][0]) + abs(y - self.place[name][1]) <= self.reach for x, y in sinks)]
        ranked = sorted((abs(self.place[name][0] - where[0]) + abs(self.place[name][1] - where[1]), name)
                        for name in names)
        if not ranked:
            raise ValueError(f"no spare {function} left")
        # A spare a little further away is taken where it keeps the spare
        # distance of the free spares and the nearest does not.
        near = [item for item in ranked if item[0] <= ranked[0][0] + SLACK_UM]
        keeping = [item for item in near if self.keeps_cover(item[1], function)]
        distance, name = keeping[0] if keeping else ranked[0]
        self.used.add(name)
        self.cover[function] = self.cover[function] - self.reached[name]
        return name, distance, bool(keeping)

    def clock_root(self, net):
        """The regional gate or clock port above a clock net."""
        design = self.base.design
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst is None:
                return pin
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            follower = cell.follower()
            if follower:
                net = pins.get(follower[0])
            elif cell.is_gate:
                return inst
            else:
                return None
            if net is None:
                return None
        return None


# ============================================================================
# Patch
# ============================================================================

FLOP = "dff"
REPEATER_FUNCTIONS = ("buf", "xor2")
REPEATER_UM = 300
HOP_UM = 350
XOR_HOP_UM = 200
WEAK_FAMILIES = r"(nor[234]b?|o2[12]1?ai|o2bb2ai|o22ai|o221ai|o311ai|o32ai|a2[12]1?oi|a2bb2oi|a22oi|a221oi|a222oi|a311oi|a32oi|xor[23]|xnor[23]|nand[34]b?)"
SLACK_UM = 60
PREFIX = "eco_r1"


def tcl(name):
    return "{" + name + "}"


class Patch:
    def __init__(self, comparison, cone, mapper, layout, changed, new_only, targets):
        self.comparison = comparison
        self.cone = cone
        self.mapper = mapper
        self.layout = layout
        self.changed = changed
        self.new_only = new_only
        self.targets = targets
        self.lines = []
        self.equal_cache = {}
        self.rows = []
        self.cells = {}
        self.flops = {}

    def net_name(self, literal):
        """Net of a literal of its own sense, in the patched layout."""
        signal, inverted = literal
        if inverted:
            raise ValueError(f"literal {literal} is inverted")
        if isinstance(signal, int):
            return f"{PREFIX}_n{signal}"
        kind, name = signal.split(":", 1)
        if kind == "base":
            return name
        if kind == "new":
            return f"{PREFIX}_q_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"
        return None

    def endpoints(self):
        """Neighbours of each patch cell: ('gate', i), ('flop', key),
        ('fixed', place)."""
        neighbours = defaultdict(list)
        layout = self.layout
        for index, (function, inputs) in enumerate(self.mapper.gates):
            for signal, _ in inputs:
                if isinstance(signal, int):
                    neighbours[("gate", index)].append(("gate", signal))
                    neighbours[("gate", signal)].append(("gate", index))
                elif signal.startswith("base:"):
                    place = layout.position_of_net(signal[5:])
                    if place:
                        neighbours[("gate", index)].append(("fixed", place))
                elif signal.startswith("new:"):
                    neighbours[("gate", index)].append(("flop", signal[4:]))
                    neighbours[("flop", signal[4:])].append(("gate", index))
        for (key, pin), literal in self.targets.items():
            signal = literal[0]
            if key in self.new_only:
                owner = ("flop", key)
            else:
                owner = ("fixed", layout.place[self.comparison.base.registers[key]])
            if isinstance(signal, int):
                neighbours[("gate", signal)].append(owner)
                if owner[0] == "flop":
                    neighbours[owner].append(("gate", signal))
            elif signal.startswith("base:") and owner[0] == "flop" and pin == "D":
                place = layout.position_of_net(signal[5:])
                if place:
                    neighbours[owner].append(("fixed", place))
        for key in self.new_only:
            reference = self.reference(key)
            neighbours[("flop", key)].append(("fixed", layout.place[self.comparison.base.registers[reference]]))
        return neighbours

    def reference(self, key):
        """A register of the base on the same clock net as a new one in the
        new netlist, so under the same gate."""
        new = self.comparison.new
        clock = new.pins_of(new.registers[key]).get("CLK")
        for other in sorted(new.registers):
            if other in self.comparison.base.registers and new.pins_of(new.registers[other]).get("CLK") == clock:
                return other
        raise ValueError(f"no register of the base shares the clock of {key}")

    def places(self):
        neighbours = self.endpoints()
        position = {}
        fixed = [item[1] for items in neighbours.values() for item in items if item[0] == "fixed"]
        middle = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
        for node in neighbours:
            position[node] = middle
        for _ in range(30):
            for node, items in sorted(neighbours.items(), key=str):
                if node in self.cells or node in self.flops:
                    continue
                points = [item[1] if item[0] == "fixed" else position.get(item, middle) for item in items]
                position[node] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return position

    def assign(self):
        position = self.places()
        for key in self.new_only:
            reference = self.comparison.base.registers[self.reference(key)]
            root = self.layout.clock_root(self.comparison.base.pins_of(reference)["CLK"])
            name, distance, keeps = self.layout.take(FLOP, position[("flop", key)], root)
            self.flops[key] = name
            self.rows.append((name, f"register {key}", distance, keeps))
            position[("flop", key)] = self.layout.place[name]
        position = self.places() | {("flop", key): self.layout.place[name] for key, name in self.flops.items()}
        neighbours = self.endpoints()
        # Gates in the order they were made, inputs first, each near what
        # it reads and drives that already has a place.
        for index, (function, _) in enumerate(self.mapper.gates):
            node = ("gate", index)
            points = []
            for item in neighbours.get(node, []):
                if item[0] == "fixed":
                    points.append(item[1])
                elif item[0] == "flop":
                    points.append(position[item])
                elif item[1] in self.cells:
                    points.append(self.layout.place[self.cells[item[1]]])
                else:
                    points.append(position[item])
            where = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else position[node]
            # A gate that drives a register stands beside it.
            for (key, pin), (signal, _) in self.targets.items():
                if signal == index:
                    where = self.layout.place[self.flops[key]] if key in self.flops \
                        else self.layout.place[self.comparison.base.registers[key]]
            name, distance, keeps = self.layout.take(function, where)
            self.cells[index] = name
            self.rows.append((name, f"gate {index} ({function})", distance, keeps))

    def driver_reach(self, net):
        """How far a base net's driver may send a wire to a spare, by its
        cell: single-drive inverting gates with stacked devices reach about
        20 um, other single drives about 150 um."""
        driver = self.comparison.base.design.driver.get(net)
        if driver is None or driver[0] is None:
            return 0.0
        cell = self.comparison.base.netlist.instances[driver[0]][0]
        match = re.search(r"__(\w+?)_(\d+)$", cell)
        if not match:
            return 0.0
        family, drive = match.group(1), int(match.group(2))
        if drive <= 1 and re.fullmatch(WEAK_FAMILIES, family):
            return 20.0
        return {0: 100.0, 1: 150.0, 2: 250.0}.get(drive, 400.0)

    def equivalents(self, net):
        """Base nets proved equal to a base net, usable as taps: no held
        wires, no port, not driven by a spare."""
        if net in self.equal_cache:
            return self.equal_cache[net]
        comparison = self.comparison
        base = comparison.base
        ports = {base.netlist.net(bit) for port in base.netlist.ports for bit in base.netlist.port_bits(port)}
        value = comparison.base_value(net)
        found = []
        for candidate in self.cone.table.get(value, []):
            if candidate in self.layout.held or candidate in ports:
                continue
            driver = base.design.driver.get(candidate)
            if driver is None or driver[0] is None or driver[0].startswith("spare_"):
                continue
            if candidate != net:
                diagrams = Diagrams(200000)
                try:
                    if diagrams.build(base, candidate, {}) != diagrams.build(base, net, {}):
                        continue
                except (Limit, RecursionError):
                    continue
            found.append(candidate)
        self.equal_cache[net] = found
        return found

    def taps(self):
        """Each spare input on a base net takes the equal net whose driver
        stands nearest within that driver's reach; loads that none reaches
        share a spare buffer beside the strongest near driver."""
        layout = self.layout
        self.buffers = []
        self.tap_rows = []
        loads = defaultdict(list)
        for index, (function, inputs) in enumerate(self.mapper.gates):
            for position, (signal, inverted) in enumerate(inputs):
                if isinstance(signal, str) and signal.startswith("base:"):
                    loads[signal[5:]].append((("gate", index, position), layout.place[self.cells[index]]))
        for (key, pin), (signal, inverted) in self.targets.items():
            if key in self.new_only and isinstance(signal, str) and signal.startswith("base:"):
                loads[signal[5:]].append((("flop", key, pin), layout.place[self.flops[key]]))
        self.tap_of = {}
        for net, items in sorted(loads.items()):
            candidates = self.equivalents(net) or [net]
            far = []
            budget = {}
            # Nearest loads first: each tap carries new wire up to its
            # driver's reach in all.
            for item, (x, y) in sorted(items, key=lambda entry: min(
                    (abs(p[0] - entry[1][0]) + abs(p[1] - entry[1][1]))
                    for p in [layout.position_of_net(c) for c in candidates] if p) if candidates else 0):
                best = None
                for candidate in candidates:
                    place = layout.position_of_net(candidate)
                    if place is None:
                        continue
                    distance = abs(place[0] - x) + abs(place[1] - y)
                    reach = self.driver_reach(candidate) - budget.get(candidate, 0.0)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, candidate)
                if best:
                    self.tap_of[item] = best[1]
                    budget[best[1]] = budget.get(best[1], 0.0) + best[0]
                    self.tap_rows.append((item, best[1], best[0], None))
                else:
                    far.append((item, (x, y)))
            if not far:
                continue
            # The strongest driver, nearest to the far loads on a tie
            centre = (sum(p[0] for _, p in far) / len(far), sum(p[1] for _, p in far) / len(far))
            ranked = []
            for candidate in candidates:
                place = layout.position_of_net(candidate)
                if place is None:
                    continue
                ranked.append((self.driver_reach(candidate) < 100, abs(place[0] - centre[0]) + abs(place[1] - centre[1]),
                               candidate, place))
            ranked.sort()
            _, _, source, place = ranked[0]
            # A buf_2 drives further than an xor2, so it is taken unless
            # it stands much further away.
            choices = [layout.peek(function, place) for function in REPEATER_FUNCTIONS]
            buffer, distance, _ = min(choices, key=lambda item: item[1] - (100.0 if item[0].endswith("_buf") else 0.0))
            layout.take_name(buffer)
            self.buffers.append((buffer, source, distance))
            for item, (x, y) in far:
                self.tap_of[item] = ("buffer", buffer)
                bx, by = layout.place[buffer]
                self.tap_rows.append((item, source, abs(bx - x) + abs(by - y), buffer))

    def tap_net(self, item, literal):
        tap = self.tap_of.get(item)
        if tap is None:
            return self.net_name(literal)
        if isinstance(tap, tuple):
            return f"{PREFIX}_{tap[1]}"
        return tap

    def stitch(self, key, spare):
        """Scan link of the nearest chain flop of the same clock, whose scan
        data net may lose that pin: (flop, its scan net, its enable net)."""
        base = self.comparison.base
        layout = self.layout
        reference = base.pins_of(base.registers[self.reference(key)])
        root = layout.clock_root(reference["CLK"])
        x, y = layout.place[spare]
        ranked = []
        for other, inst in base.registers.items():
            pins = base.pins_of(inst)
            if inst.startswith("spare_") or "SCD" not in pins or inst not in layout.place:
                continue
            if pins["SCD"] in layout.held or pins["SCE"] in layout.held or pins["SCD"] in self.taken_links:
                continue
            px, py = layout.place[inst]
            ranked.append((abs(px - x) + abs(py - y), inst))
        for distance, inst in sorted(ranked):
            pins = base.pins_of(inst)
            if layout.clock_root(pins["CLK"]) == root:
                self.taken_links.add(pins["SCD"])
                return inst, pins["SCD"], pins["SCE"], distance, root
        raise ValueError(f"no scan chain of {root} to stitch {key} into")

    def write(self, path, sources):
        mapper = self.mapper
        lines = [
            "# ----------------------------------------------------------------------------",
            f"# {os.path.basename(path).removesuffix('.new'):<17} metal revision 1 on spare cells",
            "# ----------------------------------------------------------------------------",
            "",
            "# Generated by scripts/eco_patch.py from the netlist of the new RTL and the",
            f"# base layout ({', '.join(sources)}); the release run derives it",
            "# again and compares. Every spare is named, with its pins and nets.",
            "",
        ]
        lines.append("# Spares")
        for name in sorted(set(self.cells.values()) | set(self.flops.values()) | {item[0] for item in self.buffers}):
            lines.append(f"take {name}")
        lines.append("")
        lines.append("# New nets")
        for index in range(len(mapper.gates)):
            lines.append(f"new_net {PREFIX}_n{index}")
        for key in self.new_only:
            lines.append(f"new_net {self.net_name(('new:' + key, False))}")
        lines.append("")
        for buffer, source, _ in self.buffers:
            lines.append(f"new_net {PREFIX}_{buffer}")
        lines.append("")
        lines.append("# Buffers from base drivers to far spares")
        for buffer, source, _ in self.buffers:
            lines.append(f"reconnect {buffer} A {tcl(source)}")
            lines.append(f"reconnect {buffer} X {PREFIX}_{buffer}")
        lines.append("")
        lines.append("# Gates")
        for index, (function, inputs) in enumerate(mapper.gates):
            spare = self.cells[index]
            pins, output = SPARE_PINS[function]
            island = spare.split("_")[1]
            for position, (pin, literal) in enumerate(zip(pins, inputs)):
                net = self.tap_net(("gate", index, position), literal)
                if net is None:
                    value = int(literal[0][6:])
                    if value:
                        lines.append(f"reconnect {spare} {pin} spare_{island}_one")
                    continue
                lines.append(f"reconnect {spare} {pin} {tcl(net)}")
            lines.append(f"reconnect {spare} {output} {PREFIX}_n{index}")
        lines.append("")
        self.taken_links = set()
        self.links = []
        lines.append("# Registers")
        for key in self.new_only:
            spare = self.flops[key]
            island = spare.split("_")[1]
            lines.append(f"# {key}")
            lines.append(f"reconnect {spare} Q {self.net_name(('new:' + key, False))}")
            for pin in ("D", "RESET_B"):
                literal = self.targets.get((key, pin))
                if literal is None:
                    continue
                net = self.tap_net(("flop", key, pin), literal)
                if net is None:
                    value = int(literal[0][6:])
                    lines.append(f"reconnect {spare} {pin} spare_{island}_{'one' if value else 'zero'}")
                else:
                    lines.append(f"reconnect {spare} {pin} {tcl(net)}")
            reference = self.comparison.base.registers[self.reference(key)]
            lines.append(f"reconnect {spare} CLK [nearest_leaf {tcl(reference)} {spare}]")
            flop, scan_net, enable, distance, root = self.stitch(key, spare)
            lines.append(f"reconnect {spare} SCE {tcl(enable)}")
            lines.append(f"reconnect {spare} SCD {tcl(scan_net)}")
            lines.append(f"reconnect {tcl(flop)} SCD {self.net_name(('new:' + key, False))}")
            self.links.append((key, spare, flop, distance, root))
        for key, pin, _ in self.changed:
            literal = self.targets[(key, pin)]
            register = self.comparison.base.registers[key]
            net = self.net_name(literal)
            lines.append(f"reconnect {tcl(register)} {pin} {tcl(net)}")
        lines = self.repeaters(lines)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def route_buffers(self, source, target, free, gap):
        """The free buffers of the shortest chain from a driver to a far
        load with no hop over the hop length, or those of the best partial
        chain where none reaches."""
        import heapq
        places = {name: self.layout.place[name] for name in free}
        best = {None: 0.0}
        previous = {}
        queue = [(0.0, "", None)]
        done = set()
        finish = None
        while queue:
            cost, _, node = heapq.heappop(queue)
            if node in done:
                continue
            done.add(node)
            here = source if node is None else places[node]
            # An xor2 drives a shorter wire than a buf_2 within the limit.
            hop = XOR_HOP_UM if node is not None and node.endswith("_xor2") else HOP_UM
            if gap(here, target) <= hop:
                finish = node
                break
            for name, place in places.items():
                step = gap(here, place)
                if name in done or step > hop:
                    continue
                total = cost + step
                if total < best.get(name, float("inf")):
                    best[name] = total
                    previous[name] = node
                    heapq.heappush(queue, (total, name, name))
        if finish is None:
            return []
        chain = []
        while finish is not None:
            chain.append(finish)
            finish = previous[finish]
        return chain[::-1]

    def repeaters(self, lines):
        """Spare buffers on every patch wire longer than the repeater
        length, nearest first along the way to the far load."""
        layout = self.layout
        connection = re.compile(r"reconnect (\S+) (\w+) (\S+)$")
        loads = defaultdict(list)
        drivers = {}
        for number, line in enumerate(lines):
            match = connection.match(line)
            if not match or match.group(3).startswith("["):
                continue
            inst, pin, net = (item.strip("{}") for item in match.groups())
            if pin in ("Y", "X", "Q"):
                drivers[net] = layout.place[inst]
            elif pin not in ("CLK", "SCE"):
                loads[net].append((number, inst, pin))
        # An xor2 with its other input on the island's low tie is a buffer
        # of drive 4, and the mix has one in every island.
        free = [name for function in REPEATER_FUNCTIONS for name in layout.spares[function] if name not in layout.used]

        def gap(first, second):
            return abs(first[0] - second[0]) + abs(first[1] - second[1])

        takes, nets, wiring = [], [], []
        self.repeater_rows = []
        for net, items in sorted(loads.items()):
            source = drivers.get(net) or layout.position_of_net(net)
            if source is None:
                continue
            chains = []
            for number, inst, pin in sorted(items, key=lambda item: -gap(source, layout.place[item[1]])):
                target = layout.place[inst]
                if gap(source, target) <= REPEATER_UM:
                    continue
                start = None
                for chain in chains:
                    for index, (buffer, output) in enumerate(chain):
                        if gap(layout.place[buffer], target) <= REPEATER_UM:
                            start = output
                            break
                    if start:
                        break
                if start is None:
                    point, feed, chain = source, net, []
                    for buffer in self.route_buffers(source, target, free, gap):
                        free.remove(buffer)
                        layout.used.add(buffer)
                        output = f"{PREFIX}_{buffer}"
                        takes.append(f"take {buffer}")
                        nets.append(f"new_net {output}")
                        wiring.append(f"reconnect {buffer} A {tcl(feed)}")
                        wiring.append(f"reconnect {buffer} X {output}")
                        layout.note_use(buffer)
                        chain.append((buffer, output))
                        point, feed = layout.place[buffer], output
                    if not chain:
                        continue
                    chains.append(chain)
                    start = chain[-1][1]
                    self.repeater_rows.append((net, inst, pin, [buffer for buffer, _ in chain], gap(point, target)))
                lines[number] = f"reconnect {lines[number].split()[1]} {pin} {start}"
        if not takes:
            return lines
        first_net = next(index for index, line in enumerate(lines) if line.startswith("new_net"))
        lines = lines[:first_net - 2] + takes + lines[first_net - 2:]
        lines += ["", "# Repeaters"] + wiring
        position = next(index for index, line in enumerate(lines) if line.startswith("new_net"))
        return lines[:position] + nets + lines[position:]


# ============================================================================
# Self-check
# ============================================================================

def check_mapping(comparison, mapper, targets, seed):
    """The mapped gates against the new netlist on fresh random words."""
    check = Comparison(comparison.base, comparison.new, seed)
    values = {}

    def value(literal):
        signal, inverted = literal
        if isinstance(signal, int):
            bits = gate_value(signal)
        else:
            kind, name = signal.split(":", 1)
            if kind == "base":
                bits = check.base_value(name)
            elif kind == "new":
                bits = check.words("reg:" + name)
            else:
                bits = MASK if name == "1" else 0
        return MASK ^ bits if inverted else bits

    def gate_value(index):
        if index not in values:
            function, inputs = mapper.gates[index]
            bits = [value(literal) for literal in inputs]
            if function == "inv":
                result = MASK ^ bits[0]
            elif function == "buf":
                result = bits[0]
            elif function == "nand2":
                result = MASK ^ (bits[0] & bits[1])
            elif function == "nor2":
                result = MASK ^ (bits[0] | bits[1])
            elif function == "aoi21":
                result = MASK ^ ((bits[0] & bits[1]) | bits[2])
            elif function == "oai21":
                result = MASK ^ ((bits[0] | bits[1]) & bits[2])
            elif function == "xor2":
                result = bits[0] ^ bits[1]
            else:
                result = (bits[0] & (MASK ^ bits[2])) | (bits[1] & bits[2])
            values[index] = result
        return values[index]

    faults = []
    for (key, pin), literal in sorted(targets.items()):
        net = comparison.new.pins_of(comparison.new.registers[key])[pin]
        if value(literal) != check.new_value(net):
            faults.append(f"{key}/{pin}")
    return faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--out", required=True, help="patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Logic(Design(Netlist(args.base), cells), "base")
    new = Logic(Design(Netlist(args.new), cells), "new")
    comparison = Comparison(base, new, args.seed)
    changed, new_only, base_only, judged = comparison.registers()
    if base_only:
        sys.exit(f"FAIL registers of the base without a match in the new netlist: {', '.join(base_only[:5])}")
    for key in new_only:
        pins = new.pins_of(new.registers[key])
        if "SET_B" in pins or new.cell_of(new.registers[key]).clock_edge != "rise":
            sys.exit(f"FAIL the spare flop cannot stand in for {key}")

    layout = Layout(args.base_def, args.settings, args.lef, base)

    def prefer(nets, net):
        """Candidates by the distance of their driver from the cone's
        register ends, nets without held wires first."""
        return sorted(nets, key=lambda name: (name in layout.held, name.startswith("spare_"), name))

    cone = Cone(comparison, prefer)
    probe = Patch(comparison, cone, None, layout, [], [], {})

    def strong(net):
        """A base net that some equal net, usable as a tap, carries from a
        driver that can reach a spare: a weak gate is rebuilt from spares
        instead."""
        return any(probe.driver_reach(candidate) >= 100 for candidate in probe.equivalents(net))

    cone.strong = strong
    cone.held = layout.held
    targets = {}
    for key, pin, _ in changed:
        targets[(key, pin)] = new.pins_of(new.registers[key])[pin]
    for key in new_only:
        pins = new.pins_of(new.registers[key])
        for pin in ("D", "RESET_B"):
            if pin in pins:
                targets[(key, pin)] = pins[pin]
    for net in targets.values():
        cone.resolve(net)

    # A changed pin is first tried as its old net joined with the cone's
    # leaves, which keeps the patch small.
    candidates = []
    for net, leaf in sorted(cone.leaves.items()):
        if leaf[0] == "base" and strong(leaf[1]):
            candidates.append((leaf[1], "base", "base:" + leaf[1]))
        elif leaf[0] == "new":
            candidates.append((net, "new", "new:" + leaf[1]))
    forms = {}
    for key, pin, _ in changed:
        old_net = base.pins_of(base.registers[key])[pin]
        form = cone.rectify(targets[(key, pin)], old_net, candidates) if strong(old_net) else None
        if form:
            forms[(key, pin)] = form

    mapper = Mapper(cone)
    literals = {}
    for item, net in targets.items():
        form = forms.get(item)
        if form is None:
            literals[item] = mapper.literal(net)
            continue
        old = ("lit", ("base:" + form[1], False))
        if form[0] == "or1":
            tree = ("or", [old, ("lit", form[2])])
        elif form[0] == "and1":
            tree = ("and", [old, ("lit", form[2])])
        elif form[0] == "or2":
            tree = ("or", [old, ("and", [("lit", form[2]), ("lit", form[3])])])
        else:
            tree = ("and", [old, ("not", ("and", [("lit", form[2]), ("lit", form[3])]))])
        literals[item] = mapper.build(tree)
    mapper.materialize()
    literals = {item: mapper.output(literal) for item, literal in literals.items()}
    mapper.materialize()
    faults = check_mapping(comparison, mapper, literals, args.seed + 1)
    if faults:
        sys.exit(f"FAIL the mapped gates differ from the new netlist at {', '.join(faults[:5])}")

    patch = Patch(comparison, cone, mapper, layout, changed, new_only, literals)
    patch.assign()
    patch.taps()
    patch.write(args.out, [os.path.basename(args.new), os.path.basename(args.base_def)])

    with open(args.report, "w") as handle:
        handle.write(f"Base netlist       {args.base}\nNew netlist        {args.new}\n")
        handle.write(f"Registers          {len(new.registers)} in the new netlist, {len(base.registers)} in the base\n")
        handle.write(f"Unchanged pins     {judged.get('exhaustive', 0)} proved over every input or by decision diagrams, "
                     f"{judged.get('random', 0)} by {WIDTH} random words only\n")
        handle.write(f"Changed pins       {len(changed)}\n")
        for key, pin, why in changed:
            handle.write(f"  {key}/{pin} ({why})\n")
        handle.write(f"Old net joined     {len(forms)} changed pins as their old net and one or two leaves\n")
        for (key, pin), form in sorted(forms.items()):
            handle.write(f"  {key}/{pin}: {form[0]} of {form[1]} with {', '.join(('!' if inv else '') + name for name, inv in form[2:])}\n")
        handle.write(f"New registers      {len(new_only)}\n")
        for key in new_only:
            handle.write(f"  {key}\n")
        handle.write(f"Cut points         {len(cone.leaves)} leaves; matches proved: "
                     f"{', '.join(f'{count} {how}' for how, count in sorted(cone.proofs.items()))}\n")
        handle.write(f"New-netlist gates  {len(cone.gates)} in the changed cones\n")
        counts = defaultdict(int)
        for function, _ in mapper.gates:
            counts[function] += 1
        handle.write(f"Spare gates        {len(mapper.gates)}: "
                     f"{', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}; flops {len(new_only)}\n")
        handle.write("Mapping check      equal to the new netlist on fresh random words\n")
        handle.write("Spares\n")
        for name, what, distance, keeps in patch.rows:
            handle.write(f"  {name:<18} {what:<48} {distance:7.1f} um from its place"
                         f"{'' if keeps else ', the last free spare of its function within reach of some cells'}\n")
        handle.write("Buffers\n")
        for buffer, source, distance in patch.buffers:
            handle.write(f"  {buffer} from {source}, {distance:.1f} um from its driver\n")
        handle.write("Taps\n")
        for item, source, distance, buffer in patch.tap_rows:
            where = patch.cells[item[1]] + f" input {item[2]}" if item[0] == "gate" else patch.flops[item[1]] + "/" + item[2]
            handle.write(f"  {where:<28} {source}{' through ' + buffer if buffer else ''}, {distance:.1f} um\n")
        handle.write("Repeaters\n")
        for net, inst, pin, chain, last in patch.repeater_rows:
            handle.write(f"  {inst}/{pin} from {net} through {' '.join(chain)}, last hop {last:.1f} um\n")
        handle.write("Scan links\n")
        for key, spare, flop, distance, root in patch.links:
            handle.write(f"  {spare} ({key}) before {flop} on {root}, {distance:.1f} um\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
