# ---------------------------------------------------------------------------
# netlist.py : gate netlist reader and structural cone hashes
# ---------------------------------------------------------------------------

import gzip
import hashlib
import re
import sys
from dataclasses import dataclass, field

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC_DFF")


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files"""
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


@dataclass
class Cell:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


class Netlist:
    def __init__(self, path, lef_pins):
        text = open(path).read()
        self.ports = {}
        for direction, width, name in PORT.findall(text):
            name = bare(name)
            if width:
                high, low = [int(v) for v in width.strip()[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.lef = lef_pins
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if master not in lef_pins:
                sys.exit(f"no LEF pins for master {master} of {name}")
            cell = Cell(bare(name), master)
            for pin, net in self.expand(master, CONNECTION.findall(body)):
                cell.pins[pin] = net
                direction = lef_pins[master].get(pin)
                if direction is None:
                    sys.exit(f"pin {pin} of {master} not in its LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
            self.cells[cell.name] = cell
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.hashes = {}

    def expand(self, master, connections):
        """Bus pins of a macro, connected by a concatenation, bit by bit"""
        for pin, net in connections:
            net = net.strip()
            if net.startswith("{"):
                bits = [bare(b) for b in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    yield f"{pin}[{index}]", bit
            elif net:
                if pin not in self.lef[master] and f"{pin}[0]" in self.lef[master]:
                    yield f"{pin}[0]", bare(net)
                else:
                    yield pin, bare(net)

    def is_boundary(self, cell):
        return cell.master.startswith(SEQUENTIAL) or not cell.master.endswith(("_R", "_L", "_SL")) \
            or cell.master.startswith(("TIEHI", "TIELO"))

    def inputs(self, cell):
        return sorted((pin, net) for pin, net in cell.pins.items()
                      if self.lef[cell.master].get(pin) != "OUTPUT")

    def net_hash(self, net):
        """Structure of the logic behind a net, down to registers, macros, ports and ties"""
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            if top in ("1'h0", "1'b0", "1'h1", "1'b1"):
                self.hashes[top] = "const:" + top[-1]
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.hashes[top] = "undriven"
                stack.pop()
                continue
            name, pin = source
            if name == "":
                self.hashes[top] = "port:" + pin
                stack.pop()
                continue
            cell = self.cells[name]
            if self.is_boundary(cell):
                if cell.master.startswith("TIEHI"):
                    self.hashes[top] = "const:1"
                elif cell.master.startswith("TIELO"):
                    self.hashes[top] = "const:0"
                else:
                    self.hashes[top] = f"cell:{name}/{pin}"
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(cell) if n not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            key = cell.master + "/" + pin + "(" + ",".join(
                f"{p}={self.hashes[n]}" for p, n in self.inputs(cell)) + ")"
            self.hashes[top] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def sinks(self):
        """Every boundary input pin and output port with the net that feeds it"""
        found = {}
        for cell in self.cells.values():
            if self.is_boundary(cell) and not cell.master.startswith(("TIEHI", "TIELO")):
                for pin, net in self.inputs(cell):
                    found[f"{cell.name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found["port:" + port] = port
        return found


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def read_liberty_functions(paths):
    """Output pin functions of every combinational cell, as Liberty writes them"""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def smt_of(function, operand):
    """A Liberty function in SMT-LIB, each pin name replaced by operand(pin)"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(function)
            value = inner
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = operand(token)
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    result = disjunction()
    if position != len(tokens):
        raise ValueError(function)
    return result
