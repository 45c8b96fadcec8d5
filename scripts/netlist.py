# ----------------------------------------------------------------------------
# netlist.py    gate netlist and Liberty readers for the checks
# ----------------------------------------------------------------------------
"""Readers of a flat structural Verilog netlist and of Liberty cell data."""

import re
from collections import defaultdict


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.clocked_on = None
        self.is_gate = False
        self.is_macro = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def is_flop(self):
        return self.clocked_on is not None and not self.is_gate and not self.is_macro

    @property
    def clock_edge(self):
        """Edge at which a flop takes its data: rise or fall."""
        return "fall" if self.clocked_on and self.clocked_on.lstrip("(").startswith("!") else "rise"

    def follower(self):
        """Answers (input, inverted) for a buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.clocked_on or self.is_gate:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        if function == source:
            return source, False
        if function in ("!" + source, source + "'"):
            return source, True
        return None


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\})')


def read_liberty(paths):
    """Cells of the Liberty files, by name."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for match in LIBERTY_TOKEN.finditer(line):
                group, argument, attribute, value, close = match.groups()
                if group:
                    argument = argument.strip().strip('"')
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, Cell(argument))
                    elif cell is None:
                        continue
                    elif group in ("pin", "bus") and len(stack) == 3:
                        pin = argument
                    elif group in ("ff", "ff_bank"):
                        cell.clocked_on = cell.clocked_on or ""
                    elif group == "memory":
                        cell.is_macro = True
                elif close:
                    if not stack:
                        raise ValueError(f"{path}: unbalanced braces")
                    group = stack.pop()
                    if group in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif group == "cell" and len(stack) == 1:
                        cell = None
                elif cell is not None:
                    value = value.strip().strip('"').strip()
                    if pin is not None and len(stack) == 3:
                        if attribute == "direction":
                            cell.pins[pin] = value
                        elif attribute == "function":
                            cell.functions[pin] = value
                        elif attribute == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                    if attribute == "clocked_on" and stack[-1] in ("ff", "ff_bank"):
                        cell.clocked_on = value
                    elif attribute == "clock_gating_integrated_cell":
                        cell.is_gate = True
                    elif attribute == "is_macro_cell" and value == "true":
                        cell.is_macro = True
        if stack:
            raise ValueError(f"{path}: unbalanced braces")
    return cells


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    """A name without its escape, as the layout tools print it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module=None):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self._read(path, module)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _bits(self, expression):
        """Bit names of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self._bits(part))
            return bits
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if match:
            return ["1'b" + bit for bit in match.group(2).replace("_", "")]
        match = re.fullmatch(r"(\\\S+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression) or \
            re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise ValueError(f"{self.path}: cannot read the connection {expression!r}")
        name, high, low = match.group(1), match.group(2), match.group(3)
        name = plain(name)
        if high is not None and low is not None:
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        if high is not None:
            return [f"{name}[{high}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _read(self, path, module):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?(?:\([^;]*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ValueError(f"{path}: no module")
        if module is None:
            name, body = modules[-1]
        else:
            found = [item for item in modules if plain(item[0]) == module]
            if not found:
                raise ValueError(f"{path}: no module {module}")
            name, body = found[0]
        self.module = plain(name)

        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            rest = words[1] if len(words) > 1 else ""
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rest = re.sub(r"^(wire|reg|logic|signed)\s+", "", rest)
                rest = re.sub(r"^(wire|reg|logic|signed)\s+", "", rest)
                high = low = None
                match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, flags=re.S)
                if match:
                    high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
                for declared in split_top(rest):
                    declared = plain(declared.split("=")[0])
                    if not declared:
                        continue
                    if high is not None:
                        self.widths[declared] = (high, low)
                    if keyword in ("input", "output", "inout"):
                        self.ports[declared] = keyword
            elif keyword == "assign":
                left, right = rest.split("=", 1)
                for target, source in zip(self._bits(left), self._bits(right)):
                    if target != source:
                        self.alias[target] = source
            elif keyword in ("module", "endmodule", "parameter", "localparam", "timescale"):
                continue
            else:
                match = re.match(r"(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                                 statement, flags=re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read the statement {statement[:80]!r}")
                cell, inst, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
                pins = {}
                for connection in split_top(connections):
                    found = re.match(r"\.\s*(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
                    if not found:
                        raise ValueError(f"{path}: {inst} has a connection by order")
                    pin, expression = found.group(1), found.group(2)
                    bits = self._bits(expression)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.instances[inst] = (cell, pins)

        # Nets joined by assignments go by one name.
        for inst, (cell, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = self.net(pins[pin])

    def port_bits(self, name):
        """Bit names of a port, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def split_statements(body):
    """Statements of a module body, split at semicolons outside escapes."""
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def split_top(text):
    """Parts of a comma list, leaving brackets, braces and escapes whole."""
    parts, current, depth, index = [], [], 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


# ============================================================================
# Tracing
# ============================================================================

class Design:
    """A netlist joined with the Liberty data of its cells."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        # Taps, fill and decap have no Liberty data and no signal pins.
        for inst, (cell_name, pins) in list(netlist.instances.items()):
            if cell_name not in cells and not pins:
                del netlist.instances[inst]
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise ValueError(f"{netlist.path}: no Liberty data for {', '.join(missing[:5])}")
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                direction = cell.pins.get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.driver[netlist.net(bit)] = (None, bit)

    def cell(self, inst):
        return self.cells[self.netlist.instances[inst][0]]

    def pin_net(self, inst, pin):
        return self.netlist.instances[inst][1].get(pin)

    def clock_source(self, inst, pin, limit=200):
        """Walks back from a clock pin through buffers, inverters and clock
        gates. Answers (port or None, gates passed from the pin outward)."""
        gates = []
        net = self.pin_net(inst, pin)
        for _ in range(limit):
            if net is None or net not in self.driver:
                return None, gates
            driver, out_pin = self.driver[net]
            if driver is None:
                return out_pin, gates
            cell = self.cell(driver)
            follower = cell.follower()
            if follower:
                net = self.pin_net(driver, follower[0])
            elif cell.is_gate:
                clock_pins = [name for name in cell.inputs if name in cell.clock_pins]
                if len(clock_pins) != 1:
                    return None, gates
                gates.append(driver)
                net = self.pin_net(driver, clock_pins[0])
            else:
                return None, gates
        raise ValueError(f"the clock path of {inst}/{pin} is deeper than {limit} cells")
