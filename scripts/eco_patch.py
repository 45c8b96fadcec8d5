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
import bisect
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

def routed_lengths(path):
    """Routed wire length in um of every net of a DEF."""
    lengths = {}
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    scale = 1000.0
    with open(path) as handle:
        inside = False
        net = None
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                net = line.split()[1].replace("\\", "")
                lengths[net] = 0.0
                continue
            if net is None or ("ROUTED" not in line and "NEW" not in line):
                continue
            points = point.findall(line)
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[net] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
    return lengths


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

        # The spares and their functions are the base layout's own
        # spare_NN_FUNCTION cells, so an island may lack a function.
        self.spares = defaultdict(list)
        for name in components:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match and match.group(2) != "tie":
                self.spares[re.sub(r"^rep\d+$", "rep", match.group(2))].append(name)
        self.ties = {}
        for name, (cell_name, pins) in base.netlist.instances.items():
            match = re.fullmatch(r"spare_(\d+)_tie", name)
            if match:
                self.ties[match.group(1)] = {0: pins.get("LO"), 1: pins.get("HI")}

        # Only the functions of the mix are held to the spare distance.
        mix = tcl_list(self.settings["spare_cells"])
        held_functions = set(mix[0::2])
        spare_names = {name for names in self.spares.values() for name in names}
        spare_names |= {name for name in components if name.startswith("spare_")}
        keepouts = keepout_boxes(self.settings, self.sizes, self.layout)
        logic, _ = reach_cells(self.settings, self.sizes, self.layout, spare_names, keepouts)
        self.points = numpy.array([self.place[name.replace("\\", "")] for name in logic])
        self.cover = {}
        self.reached = {}
        for function, names in self.spares.items():
            if function not in held_functions:
                continue
            count = numpy.zeros(len(self.points), dtype=int)
            for name in names:
                x, y = self.place[name]
                inside = (abs(self.points[:, 0] - x) + abs(self.points[:, 1] - y)) <= self.reach
                self.reached[name] = inside
                count += inside
            self.cover[function] = count
        self.used = set()
        self.sink_cache = {}
        self.lengths = routed_lengths(def_path)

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
        function = spare_function(name)
        if name in self.reached:
            self.cover[function] = self.cover[function] - self.reached[name]

    def release(self, name):
        self.used.discard(name)
        function = spare_function(name)
        if name in self.reached:
            self.cover[function] = self.cover[function] + self.reached[name]

    def keeps_cover(self, name, function):
        if name not in self.reached:
            return True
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

    def free(self, function):
        return [name for name in self.spares[function] if name not in self.used]

    def take_name(self, name):
        self.used.add(name)
        self.note_use(name)

    def take(self, function, where, root=None, kinds=None):
        """The nearest free spare of a function whose use keeps every cell
        within the spare distance of another; the nearest free one where
        none does. A flop needs a leaf of its gate within reach. Several
        kinds may serve one function, the first on a tie."""
        kinds = kinds or (function,)
        names = [(rank, name) for rank, kind in enumerate(kinds) for name in self.free(kind)]
        if root is not None:
            sinks = self.leaf_sinks(root)
            names = [(rank, name) for rank, name in names
                     if any(abs(x - self.place[name][0]) + abs(y - self.place[name][1]) <= self.reach for x, y in sinks)]
        ranked = sorted((abs(self.place[name][0] - where[0]) + abs(self.place[name][1] - where[1]), rank, name)
                        for rank, name in names)
        if not ranked:
            raise ValueError(f"no spare {function} left")
        # A spare a little further away is taken where it keeps the spare
        # distance of the free spares and the nearest does not.
        near = [item for item in ranked if item[0] <= ranked[0][0] + SLACK_UM]
        keeping = [item for item in near if self.keeps_cover(item[2], spare_function(item[2]))]
        distance, _, name = keeping[0] if keeping else ranked[0]
        self.take_name(name)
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
# Drive
# ============================================================================

# Wire capacitance of met1 to met3, taken at the top of the 0.14 to
# 0.20 fF/um that the ECO stage's extraction gave on the patch nets of run E1
WIRE_PF_UM = 0.20e-3
INPUT_SLEW = 0.4
# Estimates are held 0.1 ns below the 0.75 ns transition limit, which leaves
# room for the router's detours and slower input edges.
TARGET_NS = 0.65

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\w+)\s*:\s*([^;{}]*);|(\})')


class Drive:
    """Pin capacitances and output transition tables of the cells, from the
    Liberty files of the slow corner."""

    def __init__(self, paths):
        self.texts = []
        self.index = {}
        for path in paths:
            with open(path) as handle:
                self.texts.append(handle.read())
            for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', self.texts[-1]):
                self.index.setdefault(match.group(1), (len(self.texts) - 1, match.end()))
        self.cells = {}
        self.limits = {}

    def cell(self, master):
        if master not in self.cells:
            self.cells[master] = self.read(master)
        return self.cells[master]

    def read(self, master):
        """Pins as (direction, capacitance), and transition tables by
        (output, related pin)."""
        pins, arcs = {}, defaultdict(list)
        if master not in self.index:
            return pins, arcs
        number, start = self.index[master]
        stack = ["cell"]
        pin = None
        timing = None
        table = None
        for match in LIBERTY_ITEM.finditer(self.texts[number], start):
            group, argument, complex_name, complex_value, attribute, value, close = match.groups()
            if group:
                stack.append(group)
                if group == "pin" and len(stack) == 2:
                    pin = argument.strip().strip('"')
                    pins[pin] = ["input", 0.0]
                elif group == "timing" and pin is not None:
                    timing = {"related": None, "type": "combinational", "tables": []}
                elif group in ("rise_transition", "fall_transition") and timing is not None:
                    table = {}
            elif complex_name:
                if table is not None and complex_name in ("index_1", "index_2", "values"):
                    rows = [[float(item) for item in text.split(",") if item.strip()]
                            for text in re.findall(r'"([^"]*)"', complex_value)]
                    table[complex_name] = rows if complex_name == "values" else rows[0]
            elif attribute:
                value = value.strip().strip('"')
                if timing is not None and stack[-1] == "timing":
                    if attribute == "related_pin":
                        timing["related"] = value
                    elif attribute == "timing_type":
                        timing["type"] = value
                elif pin is not None and len(stack) == 2:
                    if attribute == "direction":
                        pins[pin][0] = value
                    elif attribute == "capacitance":
                        pins[pin][1] = float(value)
            else:
                ended = stack.pop()
                if not stack:
                    break
                if ended in ("rise_transition", "fall_transition") and table is not None:
                    if {"index_1", "index_2", "values"} <= set(table):
                        timing["tables"].append((table["index_1"], table["index_2"], table["values"]))
                    table = None
                elif ended == "timing" and timing is not None:
                    if timing["type"] in ("combinational", "rising_edge", "falling_edge") and timing["related"]:
                        for related in timing["related"].split():
                            arcs[(pin, related)].extend(timing["tables"])
                    timing = None
                elif ended == "pin":
                    pin = None
        return {name: tuple(entry) for name, entry in pins.items()}, arcs

    def cap(self, master, pins):
        known = self.cell(master)[0]
        return sum(known.get(pin, ("input", 0.0))[1] for pin in pins)

    def transition(self, master, output, load, related=None):
        """Worst output transition in ns at a load in pF, over the arcs from
        the related input pins (every input where none are named); None for
        a cell without tables."""
        arcs = self.cell(master)[1]
        values = [interpolate(table, INPUT_SLEW, load) for (out, source), tables in arcs.items()
                  if out == output and (related is None or source in related) for table in tables]
        return max(values) if values else None

    def limit(self, master, output, related=None):
        """The load in pF at which the output reaches the target transition."""
        key = (master, output, tuple(related) if related else None)
        if key not in self.limits:
            if self.transition(master, output, 0.0, related) is None:
                self.limits[key] = float("inf")
            else:
                low, high = 0.0, 1.0
                for _ in range(40):
                    middle = (low + high) / 2
                    if self.transition(master, output, middle, related) <= TARGET_NS:
                        low = middle
                    else:
                        high = middle
                self.limits[key] = low
        return self.limits[key]


def interpolate(table, slew, load):
    first, second, values = table

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    row0, row1, along = locate(first, slew)
    column0, column1, across = locate(second, load)
    low = values[row0][column0] + (values[row0][column1] - values[row0][column0]) * across
    high = values[row1][column0] + (values[row1][column1] - values[row1][column0]) * across
    return low + (high - low) * along


def gap(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spanning(points):
    """Length of the rectilinear minimum spanning tree of the points."""
    if len(points) < 2:
        return 0.0
    best = [gap(points[0], point) for point in points[1:]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=lambda item: best[item])
        total += best[index]
        joined = rest.pop(index)
        best.pop(index)
        best = [min(value, gap(joined, point)) for value, point in zip(best, rest)]
    return total


def attached(points, extra):
    """Wire that joins each new point to the nearest point already joined."""
    joined = list(points)
    total = 0.0
    for point in extra:
        if joined:
            total += min(gap(point, other) for other in joined)
        joined.append(point)
    return total


class Wiring:
    """The base netlist with the patch's pin moves, for estimates of the
    changed nets."""

    def __init__(self, layout, drive, base):
        self.layout = layout
        self.drive = drive
        self.design = base.design
        self.instances = base.netlist.instances
        self.moves = {}
        self.added = defaultdict(set)
        self.removed = defaultdict(set)
        self.related = {}

    def base_net(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def net_of(self, inst, pin):
        return self.moves.get((inst, pin), self.base_net(inst, pin))

    def move(self, inst, pin, net):
        base_net = self.base_net(inst, pin)
        previous = self.moves.pop((inst, pin), None)
        if previous is not None:
            self.added[previous].discard((inst, pin))
        if net == base_net:
            self.removed[base_net].discard((inst, pin))
            return
        if base_net is not None:
            self.removed[base_net].add((inst, pin))
        self.moves[(inst, pin)] = net
        self.added[net].add((inst, pin))

    def base_pins(self, net):
        pins = set(self.design.loads.get(net, []))
        driver = self.design.driver.get(net)
        if driver and driver[0] is not None:
            pins.add(driver)
        return pins

    def pins(self, net):
        return sorted((self.base_pins(net) - self.removed[net]) | self.added[net])

    def is_output(self, inst, pin):
        cell = self.design.cells[self.instances[inst][0]]
        return cell.pins.get(pin.split("[")[0]) == "output"

    def driver(self, net):
        drivers = [item for item in self.pins(net) if self.is_output(*item)]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [item for item in self.pins(net) if not self.is_output(*item)]

    def load_of(self, net, without=()):
        """Wire in um and load in pF of a net, leaving out some loads."""
        driver = self.driver(net)
        place = self.layout.place
        loads = [item for item in self.loads(net) if item not in without]
        if driver is None or driver[0] not in place:
            return None
        if net in self.layout.lengths and not self.removed[net] and not without:
            known = [place[inst] for inst, _ in self.base_pins(net) if inst in place]
            extra = [place[inst] for inst, _ in sorted(self.added[net]) if inst in place]
            wire = self.layout.lengths[net] + attached(known, extra)
        else:
            wire = spanning([place[driver[0]]] + [place[inst] for inst, _ in loads if inst in place])
        load = wire * WIRE_PF_UM + sum(self.drive.cap(self.instances[inst][0], [pin]) for inst, pin in loads)
        return wire, load

    def estimate(self, net, without=()):
        """(transition in ns, load in pF, wire in um) of a net driven by a
        cell, or None."""
        driver = self.driver(net)
        measured = self.load_of(net, without)
        if driver is None or measured is None:
            return None
        wire, load = measured
        value = self.drive.transition(self.instances[driver[0]][0], driver[1], load, self.related.get(driver[0]))
        return None if value is None else (value, load, wire)



# ============================================================================
# Patch
# ============================================================================

FLOP = "dff"
WEAK_FAMILIES = r"(nor[234]b?|o2[12]1?ai|o2bb2ai|o22ai|o221ai|o311ai|o32ai|a2[12]1?oi|a2bb2oi|a22oi|a221oi|a222oi|a311oi|a32oi|xor[23]|xnor[23]|nand[34]b?)"
SLACK_UM = 60
PREFIX = "eco_r1"

# Spares that serve an inverter: the inverter itself, and the drive-4 gates
# with their other inputs tied so that one input inverts
INVERTING = ("inv", "oai21", "aoi21", "nor2")

# How a spare serves a function: the pins of each input, the output and the
# pins held at the island's low (0) or high (1) tie. The spares' inputs are
# on the low tie already. The o21ai_4 inverts from B1 with A1 and A2 high,
# its strongest arc.
SPARE_MODES = {
    ("inv", "oai21"): ((("B1",),), "Y", {"A1": 1, "A2": 1}),
    ("inv", "aoi21"): ((("B1",),), "Y", {"A1": 0, "A2": 0}),
    ("inv", "nor2"):  ((("A",),), "Y", {"B": 0}),
    ("buf", "rep"):   ((("A",),), "X", {}),
    ("buf", "xor2"):  ((("A",),), "X", {"B": 0}),
}
for _function, (_pins, _output) in SPARE_PINS.items():
    SPARE_MODES[(_function, _function)] = (tuple((pin,) for pin in _pins), _output, {})

# How a cell that the change frees serves a function, its unused inputs
# joined to a used one, since no tie cell stands beside it
FREED_MODES = {
    "inv":   {"inv": (("A",),), "nand2": (("A", "B"),), "nor2": (("A", "B"),), "nand3": (("A", "B", "C"),),
              "nor3": (("A", "B", "C"),), "o21ai": (("A1", "A2", "B1"),), "a21oi": (("A1", "A2", "B1"),)},
    "buf":   {"buf": (("A",),), "and2": (("A", "B"),), "or2": (("A", "B"),), "and3": (("A", "B", "C"),),
              "or3": (("A", "B", "C"),)},
    "nand2": {"nand2": (("A",), ("B",)), "nand3": (("A",), ("B", "C")), "o21ai": (("B1",), ("A1", "A2"))},
    "nor2":  {"nor2": (("A",), ("B",)), "nor3": (("A",), ("B", "C")), "a21oi": (("B1",), ("A1", "A2"))},
    "oai21": {"o21ai": (("A1",), ("A2",), ("B1",))},
    "aoi21": {"a21oi": (("A1",), ("A2",), ("B1",))},
    "xor2":  {"xor2": (("A",), ("B",))},
    "mux2":  {"mux2": (("A0",), ("A1",), ("S",))},
}
SWAPS = {"nand2": ((0, 1),), "nor2": ((0, 1),), "xor2": ((0, 1),), "oai21": ((0, 1),), "aoi21": ((0, 1),)}

# Repeaters by preference: the strong rep first, then buffers, xor2s with
# the other input low, and the inverting spares in pairs. The cost of a cell
# is counted as wire, so that a chain takes the preferred kinds.
REPEATER_KINDS = (("rep", "buf", 0), ("buf", "buf", 1), ("xor2", "buf", 2),
                  ("inv", "inv", 3), ("oai21", "inv", 3), ("aoi21", "inv", 3), ("nor2", "inv", 3))
# Where the base carries repeater spares, the plain buffers come first and
# the repeaters are kept for the nets that a buffer cannot carry, such as a
# driver's whole fanout handed to a repeater beside it.
REPEATER_KINDS_WITH_REP = (("buf", "buf", 0), ("rep", "buf", 1)) + REPEATER_KINDS[2:]
TIER_UM = (0.0, 25.0, 50.0, 50.0)
# A driver that carries less than this within the target is weak, and may
# hand its loads to a buffer
WEAK_PF = 0.060
GROUP_UM = 150.0
# A patch wire longer than this is split even within the target, which
# keeps long single runs to small gates clear of the antenna rule.
HOP_UM = 350.0
# A repeater this near a driver takes all its loads
BESIDE_UM = 50.0


def tcl(name):
    return "{" + name + "}"


def spare_function(name):
    """Function of a spare_NN_FUNCTION cell; an island's further repeaters
    are rep2, rep3 and so on."""
    return re.sub(r"^rep\d+$", "rep", name.split("_", 2)[2])


def cell_family(master):
    match = re.search(r"__([a-z0-9]+?)_\d+$", master)
    return match.group(1) if match else None


class Patch:
    def __init__(self, comparison, cone, mapper, layout, changed, new_only, targets, drive=None, freed=None):
        self.comparison = comparison
        self.cone = cone
        self.mapper = mapper
        self.layout = layout
        self.changed = changed
        self.new_only = new_only
        self.targets = targets
        self.drive = drive
        self.freed = freed or {}
        self.dead_nets = {net for inst in self.freed for net in self.outputs_of(inst)} if freed else set()
        self.equal_cache = {}
        self.rows = []
        self.cells = {}
        self.flops = {}
        self.modes = {}
        self.kept = {}
        self.output_net = {}
        self.pruned = set()
        self.freed_rows = []
        self.takes = set()
        self.new_nets = []
        self.sections = defaultdict(list)
        self.keeps = []
        self.clocks = {}
        self.repeater_cells = set()
        self.reserved = {}
        self.wiring = Wiring(layout, drive, comparison.base) if drive else None

    def outputs_of(self, inst):
        base = self.comparison.base
        cell = base.cell_of(inst)
        return [net for pin, net in base.pins_of(inst).items() if cell.pins.get(pin) == "output"]

    def net_name(self, literal):
        """Net of a literal of its own sense, in the patched layout."""
        signal, inverted = literal
        if inverted:
            raise ValueError(f"literal {literal} is inverted")
        if isinstance(signal, int):
            return self.output_net.get(signal, f"{PREFIX}_n{signal}")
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
            kinds = INVERTING if function == "inv" else (function,)
            name, distance, keeps = self.layout.take(function, where, kinds=kinds)
            self.cells[index] = name
            self.modes[index] = SPARE_MODES[(function, spare_function(name))]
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
        wires, no port, not driven by a spare or by a cell that the change
        frees."""
        if net in self.equal_cache:
            return self.equal_cache[net]
        comparison = self.comparison
        base = comparison.base
        ports = {base.netlist.net(bit) for port in base.netlist.ports for bit in base.netlist.port_bits(port)}
        value = comparison.base_value(net)
        found = []
        for candidate in self.cone.table.get(value, []):
            if candidate in self.layout.held or candidate in ports or candidate in self.dead_nets:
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

    # ------------------------------------------------------------------------
    # Cells that the change frees
    # ------------------------------------------------------------------------

    def source_of(self, literal):
        """(base net, inverted) that a gate input carries where it is a base
        net or an inverter of one, else None."""
        signal, inverted = literal
        if isinstance(signal, str):
            return (signal[5:], inverted) if signal.startswith("base:") else None
        function, inputs = self.mapper.gates[signal]
        if function == "inv" and isinstance(inputs[0][0], str) and inputs[0][0].startswith("base:"):
            return inputs[0][0][5:], not inputs[0][1]
        return None

    def carries(self, net, literal):
        """True where a base net is proved to carry a gate input already."""
        source = self.source_of(literal)
        if source is None or net in self.dead_nets or net in ("1'b0", "1'b1"):
            return False
        wanted, inverted = source
        if net == wanted and not inverted:
            return True
        base = self.comparison.base
        if net not in base.functions and net not in base.sources:
            return False
        diagrams = Diagrams(200000)
        try:
            first = diagrams.build(base, net, {})
            second = diagrams.build(base, wanted, {})
        except (Limit, RecursionError):
            return False
        return first == (diagrams.negate(second) if inverted else second)

    def input_place(self, literal):
        signal, _ = literal
        if isinstance(signal, int):
            return self.layout.place[self.cells[signal]]
        kind, name = signal.split(":", 1)
        if kind == "base":
            return self.layout.position_of_net(name)
        if kind == "new":
            return self.layout.place[self.flops[name]]
        return None

    def consumers(self, index):
        """(cell, pins) that read a gate's output."""
        found = []
        for other, (function, inputs) in enumerate(self.mapper.gates):
            if other in self.pruned:
                continue
            for position, (signal, _) in enumerate(inputs):
                if signal == index and (other, position) not in self.kept:
                    found.append((self.cells[other], self.modes[other][0][position]))
        for (key, pin), (signal, _) in sorted(self.targets.items()):
            if signal == index:
                owner = self.flops[key] if key in self.flops else self.comparison.base.registers[key]
                found.append((owner, (pin,)))
        return found

    def gate_wire(self, index, inst, kept):
        """Wire in um of a gate's inputs and output on a cell, and its output
        transition."""
        place = self.layout.place
        here = place[inst]
        wire = 0.0
        for position, literal in enumerate(self.mapper.gates[index][1]):
            if position in kept:
                continue
            source = self.input_place(literal)
            if source is not None:
                wire += gap(here, source)
        consumers = self.consumers(index)
        points = [here] + [place[cell] for cell, _ in consumers]
        output = spanning(points)
        load = output * WIRE_PF_UM + sum(self.drive.cap(self.comparison.base.netlist.instances[cell][0], pins)
                                         for cell, pins in consumers)
        return wire + output, load

    def pressure(self, index, inst, arranged, output, kept):
        """The most loaded net of a gate on a cell, as a share of what its
        driver carries within the target: the gate's output and each base
        net that feeds it."""
        base = self.comparison.base
        instances = base.netlist.instances
        here = self.layout.place[inst]
        master = instances[inst][0]
        wire, load = self.gate_wire(index, inst, kept)
        worst = load / self.drive.limit(master, output, [pin for group in arranged for pin in group])
        for position, (signal, _) in enumerate(self.mapper.gates[index][1]):
            if position in kept or not (isinstance(signal, str) and signal.startswith("base:")):
                continue
            net = signal[5:]
            driver = base.design.driver.get(net)
            measured = self.wiring.load_of(net)
            if driver is None or driver[0] is None or measured is None:
                continue
            limit = self.drive.limit(instances[driver[0]][0], driver[1])
            added = gap(here, self.layout.position_of_net(net)) * WIRE_PF_UM + self.drive.cap(master, arranged[position])
            worst = max(worst, (measured[1] + added) / limit)
        return wire, worst

    def free_cells(self):
        """Gates of the patch moved onto the cells that the change frees,
        where the freed cell stays within the target and shortens the wire.
        An input already on a base net that carries its signal stays there."""
        if not self.freed:
            return
        base = self.comparison.base
        taken = set()
        for index, (function, inputs) in enumerate(self.mapper.gates):
            if index in self.pruned or any(isinstance(s, str) and s.startswith("const:") for s, _ in inputs):
                continue
            spare = self.cells[index]
            groups, output, _ = self.modes[index]
            current, strain = self.pressure(index, spare, groups, output, set())
            best = None
            for inst in sorted(self.freed):
                if inst in taken:
                    continue
                groups = FREED_MODES.get(function, {}).get(self.freed[inst])
                outputs = self.outputs_of(inst)
                if groups is None or len(outputs) != 1 or outputs[0] in self.layout.held:
                    continue
                pins = base.pins_of(inst)
                orders = [tuple(range(len(groups)))]
                for first, second in SWAPS.get(function, ()):
                    order = list(range(len(groups)))
                    order[first], order[second] = order[second], order[first]
                    orders.append(tuple(order))
                for order in orders:
                    arranged = tuple(groups[position] for position in order)
                    kept = {position for position, group in enumerate(arranged)
                            if len(group) == 1 and self.carries(pins.get(group[0]), inputs[position])}
                    moved = [pin for position, group in enumerate(arranged) if position not in kept for pin in group]
                    if any(pins.get(pin) in self.layout.held for pin in moved):
                        continue
                    output = self.outputs_of_pin(inst)
                    wire, worst = self.pressure(index, inst, arranged, output, kept)
                    # A freed cell serves where it stays within the target
                    # and either shortens the wire or eases a net that the
                    # spare overloads.
                    if worst > 1.0 or not (wire < current or strain > 1.0):
                        continue
                    rank = (wire,) if strain <= 1.0 else (worst, wire)
                    if best is None or rank + (-len(kept),) < best[0]:
                        best = (rank + (-len(kept),), inst, arranged, output, kept, wire)
            if best is None:
                continue
            _, inst, arranged, output, kept, wire = best
            self.layout.release(spare)
            taken.add(inst)
            self.cells[index] = inst
            self.modes[index] = (arranged, output, {})
            self.output_net[index] = self.outputs_of(inst)[0]
            for position in kept:
                self.kept[(index, position)] = base.pins_of(inst)[arranged[position][0]]
            self.freed_rows.append((inst, index, function, spare, current, wire, len(kept)))
        for inst in taken:
            del self.freed[inst]
        self.prune()

    def prune(self):
        """Gates whose every reader kept its base net are left out."""
        while True:
            idle = [index for index in range(len(self.mapper.gates))
                    if index not in self.pruned and not self.consumers(index)]
            if not idle:
                return
            for index in idle:
                self.pruned.add(index)
                cell = self.cells[index]
                if cell.startswith("spare_"):
                    self.layout.release(cell)
                else:
                    self.freed[cell] = cell_family(self.comparison.base.netlist.instances[cell][0])
                    self.output_net.pop(index, None)
                    self.kept = {item: net for item, net in self.kept.items() if item[0] != index}
                self.freed_rows.append((cell, index, self.mapper.gates[index][0], None, 0.0, 0.0, 0))

    # ------------------------------------------------------------------------
    # Taps and buffers
    # ------------------------------------------------------------------------

    def reconnect(self, section, inst, pin, net):
        self.wiring.move(inst, pin, net)
        self.sections[section].append((inst, pin))

    def take_cell(self, name):
        if name.startswith("spare_"):
            self.layout.take_name(name)
        self.takes.add(name)

    def mode_pins(self, inst, kind):
        """(input pins, output pin, ties) of a cell used as a buffer or an
        inverter."""
        if inst.startswith("spare_"):
            function = "inv" if kind == "inv" else "buf"
            groups, output, ties = SPARE_MODES[(function, spare_function(inst))]
            return groups[0], output, ties
        groups = FREED_MODES[kind][self.freed[inst]]
        return groups[0], self.outputs_of_pin(inst), {}

    def outputs_of_pin(self, inst):
        base = self.comparison.base
        return [pin for pin in base.pins_of(inst) if base.cell_of(inst).pins.get(pin) == "output"][0]

    def repeater_pool(self, kinds=None, owner=None):
        """Free cells that can serve as repeaters: (name, kind, tier). A
        repeater kept for a patch gate serves only that gate's net."""
        pool = []
        for function, kind, tier in REPEATER_KINDS_WITH_REP if self.layout.spares.get("rep") else REPEATER_KINDS:
            if kinds and kind not in kinds:
                continue
            for name in self.layout.free(function):
                if name not in self.takes and self.reserved.get(name, owner) == owner:
                    pool.append((name, kind, tier))
        for inst, cell_family in sorted(self.freed.items()):
            if inst in self.takes:
                continue
            for kind in ("buf", "inv"):
                if cell_family in FREED_MODES[kind] and (not kinds or kind in kinds) \
                        and self.outputs_of(inst)[0] not in self.layout.held \
                        and not any(self.comparison.base.pins_of(inst).get(pin) in self.layout.held
                                    for pin in FREED_MODES[kind][cell_family][0]):
                    pool.append((inst, kind, 1 if kind == "buf" else 3))
                    break
        return pool

    def use_repeater(self, name, kind, source, section):
        """Wires a repeater from a net and answers its output net."""
        pins, output, ties = self.mode_pins(name, kind)
        self.take_cell(name)
        self.repeater_cells.add(name)
        for pin in pins:
            self.reconnect(section, name, pin, source)
        for pin, value in sorted(ties.items()):
            if value:
                self.reconnect(section, name, pin, self.layout.ties[name.split("_")[1]][1])
        self.wiring.related[name] = list(pins)
        if name.startswith("spare_"):
            net = f"{PREFIX}_{name}"
            self.new_nets.append(net)
            self.reconnect(section, name, output, net)
        else:
            net = self.outputs_of(name)[0]
            self.keeps.append((name, output, net))
            del self.freed[name]
        return net

    def reserve(self):
        """Each patch gate that cannot drive its own output within the
        target keeps the nearest free repeater beside it, the most
        overloaded gate first. Only a repeater beside a driver can take its
        whole fanout, so the taps and the chains of other nets leave it."""
        self.reserved = {}
        if not self.layout.spares.get("rep"):
            return
        instances = self.comparison.base.netlist.instances
        place = self.layout.place
        needs = []
        for index in range(len(self.mapper.gates)):
            if index in self.pruned:
                continue
            cell = self.cells[index]
            groups, output, _ = self.modes[index]
            _, load = self.gate_wire(index, cell, set())
            limit = self.drive.limit(instances[cell][0], output, [pin for group in groups for pin in group])
            if load > limit:
                needs.append((-load / limit, index, cell))
        for _, index, cell in sorted(needs):
            beside = sorted((gap(place[cell], place[name]), name) for name in self.layout.free("rep")
                            if name not in self.reserved and gap(place[cell], place[name]) <= BESIDE_UM)
            if beside:
                self.reserved[beside[0][1]] = cell

    def movable(self, net):
        """True where a base net's loads may move behind a buffer: no held
        wires, a cell driver and no clock or port among its loads."""
        base = self.comparison.base
        driver = base.design.driver.get(net)
        if net in self.layout.held or driver is None or driver[0] is None:
            return False
        ports = {base.netlist.net(bit) for port, direction in base.netlist.ports.items() if direction != "input"
                 for bit in base.netlist.port_bits(port)}
        if net in ports:
            return False
        for inst, pin in base.design.loads.get(net, []):
            cell = base.design.cell(inst)
            if pin in cell.clock_pins or cell.is_gate or cell.is_macro:
                return False
        return True

    def base_loads(self, net):
        """Base loads still on a net. Where the base carries repeater spares,
        a freed cell that the patch leaves idle counts too, since its pin and
        wire stay on the driver otherwise."""
        idle = bool(self.layout.spares.get("rep"))
        return [(inst, pin) for inst, pin in sorted(self.comparison.base.design.loads.get(net, []))
                if (idle or inst not in self.freed) and self.wiring.net_of(inst, pin) == net]

    def taps(self):
        """Each spare input on a base net takes the nearest equal net that
        stays within the target with it. Loads that none can take share a
        buffer beside a driver, and where the driver cannot carry even the
        buffer, its own loads move behind the buffer too."""
        layout = self.layout
        wiring = self.wiring
        self.buffers = []
        self.tap_rows = []
        self.moved_rows = []
        loads = defaultdict(list)
        for index, (function, inputs) in enumerate(self.mapper.gates):
            if index in self.pruned:
                continue
            for position, (signal, inverted) in enumerate(inputs):
                if isinstance(signal, str) and signal.startswith("base:") and (index, position) not in self.kept:
                    loads[signal[5:]].append((("gate", index, position), self.cells[index], self.modes[index][0][position]))
        for (key, pin), (signal, inverted) in self.targets.items():
            if key in self.new_only and isinstance(signal, str) and signal.startswith("base:"):
                loads[signal[5:]].append((("flop", key, pin), self.flops[key], (pin,)))
        self.tap_of = {}
        for net, items in sorted(loads.items()):
            candidates = self.equivalents(net) or [net]
            places = {candidate: layout.position_of_net(candidate) for candidate in candidates}
            places = {candidate: place for candidate, place in places.items() if place}
            far = []
            for item, inst, pins in sorted(items, key=lambda entry: min(
                    [gap(place, layout.place[entry[1]]) for place in places.values()] or [0.0])):
                best = None
                for candidate, place in places.items():
                    before = [wiring.net_of(inst, pin) for pin in pins]
                    for pin in pins:
                        wiring.move(inst, pin, candidate)
                    estimate = wiring.estimate(candidate)
                    for pin, old in zip(pins, before):
                        wiring.move(inst, pin, old)
                    distance = gap(place, layout.place[inst])
                    if estimate and estimate[0] <= TARGET_NS and (best is None or distance < best[0]):
                        best = (distance, candidate)
                if best:
                    for pin in pins:
                        wiring.move(inst, pin, best[1])
                    self.tap_of[item] = best[1]
                    self.tap_rows.append((item, best[1], best[0], None))
                else:
                    far.append((item, inst, pins))
            # Far loads in groups of neighbours, farthest first, each group
            # with a buffer of its own
            origin = layout.position_of_net(net) or (0.0, 0.0)
            far.sort(key=lambda entry: (-gap(origin, layout.place[entry[1]]), entry[0]))
            while far:
                lead = layout.place[far[0][1]]
                group = [entry for entry in far if gap(lead, layout.place[entry[1]]) <= GROUP_UM]
                far = [entry for entry in far if entry not in group]
                self.buffer_far(net, places, group)

    def buffer_far(self, net, places, far):
        """A buffer beside a driver for loads that no equal net can take."""
        layout = self.layout
        wiring = self.wiring
        base = self.comparison.base
        options = []
        far_load = sum(self.drive.cap(base.netlist.instances[inst][0], group) for _, inst, group in far)
        for source, place in sorted(places.items()):
            driver = base.design.driver.get(source)
            if driver is None or driver[0] is None:
                continue
            driver_limit = self.drive.limit(base.netlist.instances[driver[0]][0], driver[1])
            source_now = wiring.load_of(source)
            nearest = defaultdict(list)
            for name, kind, tier in self.repeater_pool(("buf",)):
                nearest[tier].append((gap(layout.place[name], place), name, kind))
            # The buffer takes the far loads, or the patch's other loads on
            # the net as well, or from a weak driver every load, so that
            # the driver sees only the buffer.
            driver_place = layout.place[driver[0]]
            taps = sorted((item for item in wiring.added[source] if not wiring.is_output(*item)),
                          key=lambda item: (-gap(driver_place, layout.place[item[0]]), item))
            variants = [taps[:count] for count in range(len(taps) + 1)]
            if self.movable(source) and driver_limit <= WEAK_PF:
                variants.append(self.base_loads(source) + taps)
            for tier, entries in sorted(nearest.items()):
                for distance, name, kind in sorted(entries)[:6]:
                    pins, output, _ = self.mode_pins(name, kind)
                    master = base.netlist.instances[name][0]
                    input_cap = self.drive.cap(master, pins)
                    buffer_limit = self.drive.limit(master, output, list(pins))
                    points = [layout.place[name]] + [layout.place[inst] for _, inst, _ in far]
                    for moved in variants:
                        if moved and len(moved) > len(taps):
                            source_load = distance * WIRE_PF_UM + input_cap
                            extra = [layout.place[inst] for inst, _ in moved if inst in layout.place]
                            buffer_load = spanning(points + extra) * WIRE_PF_UM + far_load + sum(
                                self.drive.cap(base.netlist.instances[inst][0], [pin]) for inst, pin in moved)
                        else:
                            kept_load = source_now[1] if source_now else 0.0
                            extra = [layout.place[inst] for inst, _ in moved]
                            if moved:
                                kept_load = wiring.load_of(source, without=set(moved))[1]
                            source_load = kept_load + distance * WIRE_PF_UM + input_cap
                            buffer_load = spanning(points + extra) * WIRE_PF_UM + far_load + sum(
                                self.drive.cap(base.netlist.instances[inst][0], [pin]) for inst, pin in moved)
                        worst = max(source_load / driver_limit, buffer_load / buffer_limit)
                        options.append((worst > 1.0, tier if worst <= 1.0 else 0, worst,
                                        distance, len(moved), source, name, kind, moved))
        if not options:
            for item, inst, pins in far:
                self.tap_of[item] = net
                for pin in pins:
                    wiring.move(inst, pin, net)
                self.tap_rows.append((item, net, 0.0, None))
            return
        # The first kind that fits, nearest first, the plain buffer before
        # moving loads; where none fits, the one that overloads least
        options.sort(key=lambda option: (option[0], option[1], option[2] if option[0] else 0.0) + option[3:5]
                     + (option[5], option[6]))
        source, name, kind, moved = options[0][5:]
        output_net = self.use_repeater(name, kind, source, "buffers")
        own = set(base.design.loads.get(source, []))
        self.buffers.append((name, source, gap(layout.place[name], layout.place[base.design.driver[source][0]]),
                             len([item for item in moved if item in own])))
        for inst, pin in moved:
            if (inst, pin) in {(cell, kept_pin) for cell, kept_pin, _ in self.keeps}:
                self.keeps = [entry for entry in self.keeps if entry[:2] != (inst, pin)]
            for index, position in list(self.kept):
                if self.cells[index] == inst and self.modes[index][0][position] == (pin,):
                    del self.kept[(index, position)]
                    self.tap_of[("gate", index, position)] = ("buffer", output_net)
            self.reconnect("moved", inst, pin, output_net)
            if (inst, pin) in own:
                self.moved_rows.append((inst, pin, source, name))
        for item, inst, pins in far:
            self.tap_of[item] = ("buffer", output_net)
            for pin in pins:
                wiring.move(inst, pin, output_net)
            self.tap_rows.append((item, source, gap(layout.place[name], layout.place[inst]), name))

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

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    def connect(self):
        """Every pin of the patch, in the order that the patch lists them."""
        mapper = self.mapper
        for name in list(self.cells.values()) + list(self.flops.values()):
            self.takes.add(name)
        for name in sorted(self.cells[index] for index in self.pruned):
            self.takes.discard(name)
        for index in range(len(mapper.gates)):
            if index not in self.pruned and index not in self.output_net:
                self.new_nets.append(f"{PREFIX}_n{index}")
        for key in self.new_only:
            self.new_nets.append(self.net_name(("new:" + key, False)))
        for index, (function, inputs) in enumerate(mapper.gates):
            if index in self.pruned:
                continue
            cell = self.cells[index]
            groups, output, ties = self.modes[index]
            island = cell.split("_")[1] if cell.startswith("spare_") else None
            self.wiring.related[cell] = [pin for group in groups for pin in group]
            for position, (group, literal) in enumerate(zip(groups, inputs)):
                if (index, position) in self.kept:
                    self.keeps.append((cell, group[0], self.kept[(index, position)]))
                    continue
                moved = [self.wiring.moves[(cell, pin)] for pin in group if (cell, pin) in self.wiring.moves]
                net = moved[0] if moved and str(literal[0]).startswith("base:") else self.net_name(literal)
                if net is None:
                    if int(literal[0][6:]):
                        for pin in group:
                            self.reconnect("gates", cell, pin, self.layout.ties[island][1])
                    continue
                for pin in group:
                    self.reconnect("gates", cell, pin, net)
            for pin, value in sorted(ties.items()):
                if value:
                    self.reconnect("gates", cell, pin, self.layout.ties[island][1])
            if index in self.output_net:
                self.keeps.append((cell, output, self.output_net[index]))
            else:
                self.reconnect("gates", cell, output, f"{PREFIX}_n{index}")
        self.taken_links = set()
        self.links = []
        for key in self.new_only:
            spare = self.flops[key]
            island = spare.split("_")[1]
            self.sections["registers"].append(("#", key))
            self.reconnect("registers", spare, "Q", self.net_name(("new:" + key, False)))
            for pin in ("D", "RESET_B"):
                literal = self.targets.get((key, pin))
                if literal is None:
                    continue
                if (spare, pin) in self.wiring.moves and str(literal[0]).startswith("base:"):
                    net = self.wiring.moves[(spare, pin)]
                else:
                    net = self.net_name(literal)
                if net is None:
                    net = self.layout.ties[island][int(literal[0][6:])]
                self.reconnect("registers", spare, pin, net)
            reference = self.comparison.base.registers[self.reference(key)]
            self.sections["registers"].append((spare, "CLK"))
            self.clocks[spare] = f"[nearest_leaf {tcl(reference)} {spare}]"
            flop, scan_net, enable, distance, root = self.stitch(key, spare)
            self.reconnect("registers", spare, "SCE", enable)
            self.reconnect("registers", spare, "SCD", scan_net)
            self.reconnect("registers", flop, "SCD", self.net_name(("new:" + key, False)))
            self.links.append((key, spare, flop, distance, root))
        for key, pin, _ in self.changed:
            register = self.comparison.base.registers[key]
            self.reconnect("registers", register, pin, self.net_name(self.targets[(key, pin)]))

    # ------------------------------------------------------------------------
    # Repeaters
    # ------------------------------------------------------------------------

    def repeaters(self):
        """Chains of free repeaters on every changed net whose estimate is
        over the target, each chain taking the loads nearer its far end."""
        wiring = self.wiring
        self.repeater_rows = []
        self.unmended = []
        self.handed = set()
        # A repeater kept for a patch gate also serves the nets that its
        # chains split off.
        owners = {}
        work = sorted(net for net, pins in wiring.added.items() if pins)
        done = 0
        while work and done < 400:
            done += 1
            net = work.pop(0)
            estimate = wiring.estimate(net)
            driver = wiring.driver(net)
            place = self.layout.place
            if estimate is None:
                continue
            longest = max([gap(place[driver[0]], place[inst]) for inst, pin in wiring.added[net]
                           if inst in place and inst not in self.repeater_cells and not wiring.is_output(inst, pin)]
                          or [0.0])
            if estimate[0] <= TARGET_NS and longest <= HOP_UM:
                continue
            # Only the loads themselves move, never the input of a repeater.
            movable = [item for item in sorted(wiring.added[net])
                       if item != driver and not wiring.is_output(*item) and item[0] in place
                       and item[0] not in self.repeater_cells]
            if not movable:
                self.unmended.append((net, estimate[0]))
                continue
            start = place[driver[0]]
            farthest = max(movable, key=lambda item: (gap(start, place[item[0]]), item))
            group = [item for item in movable
                     if gap(place[item[0]], place[farthest[0]]) < gap(place[item[0]], start)]
            owner = owners.get(net, driver[0])
            chain = self.find_chain(net, group, owner)
            if chain is None and len(group) > 1:
                group = [farthest]
                chain = self.find_chain(net, group, owner)
            if chain is None and net not in self.handed and self.layout.spares.get("rep"):
                # A driver that cannot carry its other loads and a first hop
                # hands every load to a repeater beside it, whose net is then
                # split in turn. The repeater must be the stronger: an xor2_4
                # drives no more than the drive-4 gates that need it.
                master = self.comparison.base.netlist.instances[driver[0]][0]
                driver_limit = self.drive.limit(master, driver[1], wiring.related.get(driver[0]))
                beside = [(tier, gap(start, place[name]), name, kind)
                          for name, kind, tier in self.repeater_pool(("buf",), owner=owner)
                          if gap(start, place[name]) <= BESIDE_UM and self.repeater_limit(name, kind) > driver_limit]
                if beside:
                    _, _, name, kind = min(beside)
                    self.handed.add(net)
                    feed = self.use_repeater(name, kind, net, "repeaters")
                    owners[feed] = owner
                    for inst, pin in movable:
                        self.reconnect("repeaters", inst, pin, feed)
                    self.repeater_rows.append((net, [name], movable, gap(place[name], place[farthest[0]])))
                    work += [feed]
                    continue
            if chain is None:
                self.unmended.append((net, estimate[0]))
                continue
            feed = net
            for name, kind in chain:
                feed = self.use_repeater(name, kind, feed, "repeaters")
                owners[feed] = owner
            for inst, pin in group:
                self.reconnect("repeaters", inst, pin, feed)
            self.repeater_rows.append((net, [name for name, _ in chain], group, gap(place[chain[-1][0]], place[farthest[0]])))
            work += [net, feed]

    def repeater_limit(self, name, kind):
        pins, output, _ = self.mode_pins(name, kind)
        return self.drive.limit(self.comparison.base.netlist.instances[name][0], output, list(pins))

    def find_chain(self, net, group, owner=None):
        """The cheapest chain of free repeaters, with an even number of
        inverting ones, from a net's driver to a group of its loads: every
        hop and the group's net within the target. None where none reaches."""
        import heapq
        wiring = self.wiring
        base = self.comparison.base
        place = self.layout.place
        instances = base.netlist.instances
        driver = wiring.driver(net)
        rest = wiring.load_of(net, without=set(group))
        if rest is None:
            return None
        group_points = [place[inst] for inst, _ in group]
        group_load = sum(self.drive.cap(instances[inst][0], [pin]) for inst, pin in group)
        target = place[group[0][0]]
        source = place[driver[0]]
        span = gap(source, target)
        pool = []
        for name, kind, tier in self.repeater_pool(owner=owner):
            where = place[name]
            if gap(source, where) + gap(where, target) > span + HOP_UM:
                continue
            pins, output, _ = self.mode_pins(name, kind)
            master = instances[name][0]
            pool.append((name, kind, tier, where, self.drive.cap(master, pins),
                         self.drive.limit(master, output, list(pins))))
        source_limit = self.drive.limit(instances[driver[0]][0], driver[1], wiring.related.get(driver[0]))
        start = rest[1]
        best = {(None, 0): 0.0}
        previous = {}
        queue = [(0.0, "", 0, None)]
        finish = None
        while queue:
            cost, _, parity, node = heapq.heappop(queue)
            if cost > best.get((node, parity), float("inf")):
                continue
            if node is None:
                here, limit, extra = source, source_limit, start
            else:
                entry = pool[node]
                here, limit, extra = entry[3], entry[5], 0.0
                if parity == 0 and spanning([here] + group_points) * WIRE_PF_UM + group_load <= limit \
                        and max(gap(here, point) for point in group_points) <= HOP_UM:
                    finish = (node, parity)
                    break
            for index, (name, kind, tier, where, cap, _) in enumerate(pool):
                hop = gap(here, where)
                if index == node or hop > HOP_UM or extra + hop * WIRE_PF_UM + cap > limit:
                    continue
                state = (index, parity ^ (kind == "inv"))
                total = cost + hop + TIER_UM[tier]
                if total < best.get(state, float("inf")) and not self.on_path(previous, (node, parity), index):
                    best[state] = total
                    previous[state] = (node, parity)
                    heapq.heappush(queue, (total, name, state[1], index))
        if finish is None:
            return None
        chain = []
        state = finish
        while state[0] is not None:
            chain.append((pool[state[0]][0], pool[state[0]][1]))
            state = previous[state]
        return chain[::-1]

    @staticmethod
    def on_path(previous, state, index):
        while state is not None and state[0] is not None:
            if state[0] == index:
                return True
            state = previous.get(state)
        return False

    # ------------------------------------------------------------------------
    # Writing
    # ------------------------------------------------------------------------

    def write(self, path, sources):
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
        lines.append("# Spares and freed cells")
        for name in sorted(self.takes):
            lines.append(f"take {tcl(name) if not name.startswith('spare_') else name}")
        lines.append("")
        lines.append("# New nets")
        for net in self.new_nets:
            lines.append(f"new_net {net}")
        if self.keeps:
            lines.append("")
            lines.append("# Pins of freed cells that stay on their nets")
            for inst, pin, net in self.keeps:
                lines.append(f"keep_pin {tcl(inst)} {pin} {tcl(net)}")
        titles = (("buffers", "Buffers from base drivers to far spares"), ("moved", "Loads moved behind buffers"),
                  ("gates", "Gates"), ("registers", "Registers"), ("repeaters", "Repeaters"))
        # A pin that several steps moved is written once, where it was last
        # moved.
        last = {}
        for section, _ in titles:
            for number, item in enumerate(self.sections[section]):
                if item[0] != "#":
                    last[item] = (section, number)
        for section, title in titles:
            entries = [item for number, item in enumerate(self.sections[section])
                       if item[0] == "#" or last[item] == (section, number)]
            if not [item for item in entries if item[0] != "#"]:
                continue
            lines.append("")
            lines.append(f"# {title}")
            for inst, pin in entries:
                if inst == "#":
                    lines.append(f"# {pin}")
                elif pin == "CLK" and inst in self.clocks:
                    lines.append(f"reconnect {inst} CLK {self.clocks[inst]}")
                else:
                    name = inst if inst.startswith("spare_") else tcl(inst)
                    lines.append(f"reconnect {name} {pin} {tcl(self.wiring.net_of(inst, pin))}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def estimates(self):
        """Estimated transition of every net that the patch changes."""
        rows = []
        for net in sorted(set(self.wiring.added) | set(self.wiring.removed)):
            if not self.wiring.added[net] and not self.wiring.removed[net]:
                continue
            estimate = self.wiring.estimate(net)
            if estimate:
                rows.append((estimate[0], net, estimate[1], estimate[2]))
        return sorted(rows, reverse=True)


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

def check_patch(comparison, patch, seed):
    """The patched netlist, pin by pin as the patch wires it, against the
    new netlist at every changed and new register, and against the base at
    every other register that the patch reaches, on fresh random words."""
    check = Comparison(comparison.base, comparison.new, seed)
    base = comparison.base
    design = base.design
    wiring = patch.wiring
    flops = {name: key for key, name in patch.flops.items()}

    # Nets whose value the patch may change: those of the cells it wires,
    # and every net after them up to the registers
    touched = set(patch.takes) | {inst for inst, _ in wiring.moves}
    dirty = set()
    work = []
    for inst in sorted(touched):
        if not design.cell(inst).is_flop:
            work += [net for net in patch.outputs_of(inst)]
    work += [net for (inst, pin), net in wiring.moves.items() if wiring.is_output(inst, pin)]
    while work:
        net = work.pop()
        if net in dirty:
            continue
        dirty.add(net)
        for inst, pin in wiring.loads(net):
            cell = design.cell(inst)
            if not cell.is_flop and not cell.is_gate and not cell.is_macro:
                work += [wiring.net_of(inst, out) for out in base.pins_of(inst) if cell.pins.get(out) == "output"]
    values = {}

    def value(net):
        if net not in dirty:
            return check.base_value(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in dirty:
                values[current] = check.base_value(current)
                stack.pop()
                continue
            driver = wiring.driver(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            cell = design.cell(inst)
            if inst in flops:
                values[current] = check.words("reg:" + flops[inst])
                stack.pop()
                continue
            text = cell.functions.get(pin)
            if cell.is_flop or text is None:
                values[current] = check.base_value(base.pins_of(inst)[pin])
                stack.pop()
                continue
            node = parse_cached(text)
            inputs = {name: wiring.net_of(inst, name) for name in variables(node)}
            missing = [item for item in inputs.values() if item is not None and item not in values and item != current]
            if missing:
                stack.extend(missing)
                continue
            bits = {name: (values[item] if item in values else 0) for name, item in inputs.items()}
            values[current] = evaluate(node, bits, MASK)
            stack.pop()
        return values[net]

    faults = []
    for (key, pin), literal in sorted(patch.targets.items()):
        owner = patch.flops[key] if key in patch.flops else base.registers[key]
        net = comparison.new.pins_of(comparison.new.registers[key])[pin]
        if value(wiring.net_of(owner, pin)) != check.new_value(net):
            faults.append(f"{key}/{pin}")
    targets = {(base.registers[key], pin) for key, pin in patch.targets if key in base.registers}
    for inst in sorted(base.registers.values()):
        if inst in flops:
            continue
        for pin in DATA_PINS:
            net = wiring.net_of(inst, pin)
            if net in dirty and (inst, pin) not in targets and value(net) != check.base_value(base.pins_of(inst)[pin]):
                faults.append(f"{inst}/{pin}")
    return faults


def freed_cells(comparison, changed, used):
    """Cells of the base whose every output, directly or through other such
    cells, feeds only the old data pins that the patch moves: the cells that
    the change frees, by family where a patch can use them."""
    base = comparison.base
    design = base.design
    moved = {(base.registers[key], pin) for key, pin, _ in changed}
    live = defaultdict(set)
    for net, loads in design.loads.items():
        live[net] = {item for item in loads if item not in moved}
    ports = {base.netlist.net(bit) for port, direction in base.netlist.ports.items() if direction != "input"
             for bit in base.netlist.port_bits(port)}
    dead = set()
    work = sorted({base.pins_of(base.registers[key])[pin] for key, pin, _ in changed})
    while work:
        net = work.pop()
        driver = design.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in dead or driver[0].startswith("spare_"):
            continue
        inst = driver[0]
        cell = design.cell(inst)
        if cell.is_flop or cell.is_gate or cell.is_macro or not cell.functions:
            continue
        outputs = [item for pin, item in base.pins_of(inst).items() if cell.pins.get(pin) == "output"]
        if any(live[item] or item in used or item in ports for item in outputs):
            continue
        dead.add(inst)
        for pin, item in sorted(base.pins_of(inst).items()):
            if cell.pins.get(pin) == "input":
                live[item].discard((inst, pin))
                work.append(item)
    freeable = {name for modes in FREED_MODES.values() for name in modes}
    return {inst: cell_family(design.netlist.instances[inst][0]) for inst in sorted(dead)
            if cell_family(design.netlist.instances[inst][0]) in freeable}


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

    # Cells of the old cones that only the moved pins read, which the patch
    # may use as spares
    used = {signal[5:] for _, inputs in mapper.gates for signal, _ in inputs
            if isinstance(signal, str) and signal.startswith("base:")}
    used |= {signal[5:] for signal, _ in literals.values() if isinstance(signal, str) and signal.startswith("base:")}
    used |= {net for leaf in sorted(used) for net in probe.equivalents(leaf)}
    freed = freed_cells(comparison, changed, used)

    drive = Drive(args.liberty)
    patch = Patch(comparison, cone, mapper, layout, changed, new_only, literals, drive, dict(freed))
    patch.assign()
    patch.free_cells()
    patch.reserve()
    patch.taps()
    patch.connect()
    patch.repeaters()
    faults = check_patch(comparison, patch, args.seed + 2)
    if faults:
        sys.exit(f"FAIL the patched netlist differs at {', '.join(faults[:5])}")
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
                         f"{'' if keeps else ', the last free spare of its function within reach of some cells'}"
                         f"{'' if name in patch.takes else ', left for a freed cell'}\n")
        handle.write("Patch check        the patched netlist equal to the new netlist at every changed and new\n"
                     "                   register and to the base at every other register it reaches\n")
        handle.write(f"Freed cells        {len(freed)} cells of the old cones feed only the moved pins\n")
        for inst, cell_family in sorted(freed.items()):
            handle.write(f"  {inst} ({cell_family})\n")
        for inst, index, function, spare, before, after, kept in patch.freed_rows:
            if spare is None:
                handle.write(f"  gate {index} ({function}) left out, since every reader keeps its base net\n")
            else:
                handle.write(f"  gate {index} ({function}) on {inst} for {spare}, wire {before:.1f} to {after:.1f} um, "
                             f"{kept} inputs kept\n")
        handle.write("Buffers\n")
        for buffer, source, distance, moved in patch.buffers:
            handle.write(f"  {buffer} from {source}, {distance:.1f} um from its driver"
                         + (f", {moved} of its loads moved behind it" if moved else "") + "\n")
        if patch.reserved:
            handle.write("Kept repeaters\n")
            for name, cell in sorted(patch.reserved.items()):
                handle.write(f"  {name} beside {cell}{'' if name in patch.takes else ', left unused'}\n")
        handle.write("Moved loads\n")
        for inst, pin, source, name in patch.moved_rows:
            handle.write(f"  {inst}/{pin} from {source} behind {name}\n")
        handle.write("Taps\n")
        for item, source, distance, buffer in patch.tap_rows:
            where = patch.cells[item[1]] + f" input {item[2]}" if item[0] == "gate" else patch.flops[item[1]] + "/" + item[2]
            handle.write(f"  {where:<28} {source}{' through ' + buffer if buffer else ''}, {distance:.1f} um\n")
        handle.write("Repeaters\n")
        for net, chain, group, last in patch.repeater_rows:
            handle.write(f"  {len(group)} loads of {net} through {' '.join(chain)}, last hop {last:.1f} um\n")
        for net, value in patch.unmended:
            handle.write(f"  {net}: no chain of free repeaters found, {value:.3f} ns estimated\n")
        rows = patch.estimates()
        over = [row for row in rows if row[0] > TARGET_NS]
        handle.write(f"Estimates          {len(rows)} changed nets, {len(over)} over {TARGET_NS:.2f} ns "
                     f"({WIRE_PF_UM * 1000:.2f} fF/um, {INPUT_SLEW:.2f} ns at the driver's input)\n")
        for value, net, load, wire in rows[:12]:
            handle.write(f"  {net:<44} {value:6.3f} ns {load * 1000:7.1f} fF {wire:7.1f} um\n")
        handle.write("Scan links\n")
        for key, spare, flop, distance, root in patch.links:
            handle.write(f"  {spare} ({key}) before {flop} on {root}, {distance:.1f} um\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
