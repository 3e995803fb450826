#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================
"""
  scan_shift.py --top tucana_mic --netlist TOP.v --netlist TILE.v \\
      --model tb/fakeram7_64x256.v --clock clk --clock pclk \\
      --reset-low rst_n --reset-low presetn --block mic_tile \\
      --spare-map TOP_MAP.tsv --spare-map mic_tile=TILE_MAP.tsv --out DIR

Exits 0 only when every chain is traced and carries the pattern intact.

--lengths FILE writes each traced chain's clock, length and flops.
--trace-only stops after the trace, for such a table of another netlist.
--reference FILE --added NAME ... holds each chain to the reference
table's clock and length plus the added flops that it now carries, and
each added flop (fnmatch pattern) to exactly one chain.

Every scan flop of the design must lie on a traced chain, in every copy
of each netlist module, except the spare flops of the module's spare map
(--spare-map [MODULE=]FILE, the top's if MODULE is left out, once a
module), each set aside by name and only with the map's master, with a
count. The map must describe the module's netlist; a module without a
map must hold no cell named as a spare."""

import argparse
import fnmatch
import glob
import os
import random
import re
import subprocess
import sys
import time

PERIOD_NS = 10
RISE_NS   = 5
DRIVE_NS  = 1
SAMPLE_NS = 4
EXTRA     = 16

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def stop(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ============================================================================
# Verilog reader
# ============================================================================
# Reads the structural Verilog that OpenROAD and Yosys write: declarations,
# assign statements and named instances. Anything else is an error, so that
# no line of a netlist is silently left out.

TOKEN = re.compile(r"""
   (?P<space>\s+)
 | (?P<comment>//[^\n]*|/\*.*?\*/)
 | (?P<escaped>\\\S+)
 | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
 | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
 | (?P<symbol>[()\[\]{}:;,.=\#])
 | (?P<other>.)
""", re.X | re.S)


def tokens_of(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise SyntaxError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    return tokens


def constant_bits(text):
    # Bits of a sized constant, most significant first
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise SyntaxError(f"unsized constant {text} in a connection")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise SyntaxError(f"constant {text} is not supported")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * size
            else:
                bits += bin(int(digit, 16))[2:].zfill(size)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # names in header order
        self.direction = {}     # port name to input, output or inout
        self.ranges = {}        # signal name to (msb, lsb)
        self.assigns = []       # (left bits, right bits)
        self.instances = []     # (cell, name, {pin: bits}, line)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [("net", name, index) for index in range(msb, lsb + step, step)]
        return [("net", name, None)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise SyntaxError(f"{self.path}:{token[2]}: expected {value or 'more'}, found {token[1]!r}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token[1].isdigit():
            raise SyntaxError(f"{self.path}:{token[2]}: expected a number, found {token[1]!r}")
        return int(token[1])

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        return names

    def expression(self, module):
        # Bits of a connection or assign operand, most significant first
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise SyntaxError(f"{self.path}:{line}: unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [("net", value, index) for index in range(msb, lsb + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                for name in self.names():
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.direction[name] = value
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SyntaxError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            elif kind == "name":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise SyntaxError(f"{self.path}:{line}: parameters on instance of {cell}")
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins, line))
            else:
                raise SyntaxError(f"{self.path}:{line}: unexpected {value!r}")


def read_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read(), path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules


# Port directions and widths of cell and memory models, which may hold
# behavioural code that the reader above does not take
HEADER = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")


def read_models(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    modules = {}
    for match in HEADER.finditer(text):
        module = Module(match.group(1))
        header = match.group(3) or ""
        if re.search(r"\b(input|output|inout)\b", header):
            declarations = DECLARATION.finditer(header.replace(",", ";") + ";")
        else:
            module.ports = [name.strip() for name in header.split(",") if name.strip()]
            declarations = DECLARATION.finditer(match.group(4))
        for declaration in declarations:
            for name in re.findall(r"[A-Za-z_][\w$]*", declaration.group(5)):
                if name in ("wire", "reg", "logic"):
                    continue
                module.direction[name] = declaration.group(1)
                if name not in module.ports:
                    module.ports.append(name)
                if declaration.group(2):
                    module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
        modules[module.name] = module
    return modules


# ============================================================================
# Flat connectivity
# ============================================================================

class Design:
    def __init__(self, top, netlists, models, library):
        self.netlists = netlists
        self.models = models
        self.library = library
        self.parent = []
        self.key_id = {}
        self.cells = {}        # instance path to (cell type, {pin: [key ids]})
        self.owner = {}        # instance path to (netlist module, name in it)
        self.copies = {}       # netlist module to the path prefix of each copy
        self.markers = []      # (key id, label)
        self.ports = {}        # top port bit label to key id
        self.top = netlists[top]
        self.flatten(self.top, "", {})
        self.nets = {}
        for path, (cell, pins) in self.cells.items():
            for pin, keys in pins.items():
                for index, key in enumerate(keys):
                    root = self.find(key)
                    self.nets.setdefault(root, []).append((path, pin, index))
        self.labels = {}
        for key, label in self.markers:
            self.labels.setdefault(self.find(key), []).append(label)

    def key(self, item):
        number = self.key_id.get(item)
        if number is None:
            number = len(self.parent)
            self.key_id[item] = number
            self.parent.append(number)
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bit_key(self, prefix, bit, bound):
        if bit[0] == "const":
            return self.key(("const", bit[1]))
        signal = (bit[1], bit[2])
        if signal in bound:
            return bound[signal]
        return self.key((prefix, bit[1], bit[2]))

    def definition(self, cell):
        if cell in self.netlists:
            return "netlist", self.netlists[cell]
        if cell in self.models:
            return "model", self.models[cell]
        resolved = self.library.get(flavour_base(cell))
        if resolved:
            return "cell", resolved
        return None, None

    def flatten(self, module, prefix, bound):
        self.copies.setdefault(module.name, []).append(prefix)
        if not prefix:
            for port in module.ports:
                for bit in module.bits(port):
                    label = port if bit[2] is None else f"{port}[{bit[2]}]"
                    number = self.bit_key(prefix, bit, bound)
                    self.ports[label] = number
                    self.markers.append((number, ("port", label, module.direction.get(port))))
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.bit_key(prefix, first, bound), self.bit_key(prefix, second, bound))
        for cell, name, pins, line in module.instances:
            kind, child = self.definition(cell)
            path = prefix + name
            if kind is None:
                raise LookupError(f"{module.name}: no definition of {cell} for instance {name}")
            keys = {}
            for pin, bits in pins.items():
                if pin not in child.direction:
                    raise LookupError(f"{module.name}: {cell} has no pin {pin} (instance {name})")
                width = len(child.bits(pin))
                if len(bits) != width and bits:
                    raise LookupError(f"{module.name}: {len(bits)} bits on {width}-bit pin {name}.{pin}")
                keys[pin] = [self.bit_key(prefix, bit, bound) for bit in bits]
            if kind != "netlist":
                self.cells[path] = (cell, keys)
                self.owner[path] = (module.name, name)
                continue
            child_bound = {}
            for pin, numbers in keys.items():
                for bit, number in zip(child.bits(pin), numbers):
                    child_bound[(bit[1], bit[2])] = number
                    label = pin if bit[2] is None else f"{pin}[{bit[2]}]"
                    self.markers.append((number, ("pin", f"{path}.{label}", child.direction[pin])))
            self.flatten(child, path + "/", child_bound)

    def pin_direction(self, path, pin):
        cell = self.cells[path][0]
        return self.definition(cell)[1].direction[pin]

    def net_of(self, path, pin):
        keys = self.cells[path][1].get(pin)
        if not keys:
            return None
        return self.find(keys[0])

    def drivers(self, net):
        found = [f"{path}.{pin}" for path, pin, index in self.nets.get(net, [])
                 if self.pin_direction(path, pin) != "input"]
        for label in self.labels.get(net, []):
            if label[0] == "port" and label[2] == "input":
                found.append(label[1])
        if any(self.find(self.key_id[("const", bit)]) == net for bit in "01xz" if ("const", bit) in self.key_id):
            found.append("constant")
        return found


def flavour_base(cell):
    # ASAP7 cells of every threshold flavour share the regular one's model
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


# ============================================================================
# Cell roles
# ============================================================================

def role(cell):
    base = flavour_base(cell)
    if re.match(r"SDFH", base):
        return "scan_rise"
    if re.match(r"SDFL", base):
        return "scan_fall"
    if re.match(r"DFFH|DFFASRH", base):
        return "flop_rise"
    if re.match(r"DFFL", base):
        return "flop_fall"
    if re.match(r"DHL", base):
        return "latch_high"
    if re.match(r"DLL", base):
        return "latch_low"
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"ICG", base):
        return "clock_gate"
    return "other"


def output_pin(cell):
    return "QN" if "QN" in cell[1] else "Q"


# ============================================================================
# Chain tracing
# ============================================================================

def clock_source(design, net, cache, depth=0):
    # Clock port and inversion behind a clock pin, through buffers,
    # inverters and clock gates (transparent with scan_en high)
    if net in cache:
        return cache[net]
    if depth > 64:
        return (None, 0, "clock path deeper than 64 cells")
    ports = [label[1] for label in design.labels.get(net, []) if label[0] == "port" and label[2] == "input"]
    drivers = design.drivers(net)
    if len(drivers) != 1:
        result = (None, 0, f"clock net has {len(drivers)} drivers")
    elif ports:
        result = (ports[0], 0, "")
    else:
        path, pin = drivers[0].rsplit(".", 1)
        cell = design.cells[path][0]
        kind = role(cell)
        if kind in ("buffer", "inverter"):
            port, inverted, reason = clock_source(design, design.net_of(path, "A"), cache, depth + 1)
            result = (port, inverted ^ (kind == "inverter"), reason)
        elif kind == "clock_gate":
            result = clock_source(design, design.net_of(path, "CLK"), cache, depth + 1)
        else:
            result = (None, 0, f"clock driven by {cell} {path}")
    cache[net] = result
    return result


def capture_time(kind, arrival):
    # Instant (ns) at which a sequential cell passes on a value that reaches
    # it at the given instant, with rising edges at RISE_NS + k PERIOD_NS
    rise = lambda after: RISE_NS + PERIOD_NS * ((after - RISE_NS) // PERIOD_NS + 1)
    fall = lambda after: PERIOD_NS * (after // PERIOD_NS + 1)
    phase = arrival % PERIOD_NS
    if kind == "rise":
        return rise(arrival)
    if kind == "fall":
        return fall(arrival)
    if kind == "high":
        return arrival if RISE_NS <= phase else rise(arrival)
    return arrival if phase < RISE_NS else fall(arrival)


def next_elements(design, net, scan_out_ports):
    # Chain elements that a net reaches through buffers and inverters
    strong, weak, seen = [], [], {net: (None, 0)}
    queue = [net]
    while queue:
        current = queue.pop()
        inverted = seen[current][1]
        for label in design.labels.get(current, []):
            if label[0] == "port" and label[1] in scan_out_ports:
                strong.append((("port", label[1]), current, inverted))
        for path, pin, index in design.nets.get(current, []):
            cell = design.cells[path][0]
            kind = role(cell)
            if design.pin_direction(path, pin) != "input":
                continue
            if kind in ("buffer", "inverter") and pin == "A":
                following = design.net_of(path, "Y")
                if following is not None and following not in seen:
                    seen[following] = (current, inverted ^ (kind == "inverter"))
                    queue.append(following)
                    if len(seen) > 20000:
                        return strong, weak, seen
            elif kind.startswith("scan") and pin == "SI":
                strong.append((("cell", path), current, inverted))
            elif kind.startswith(("flop", "latch")) and pin == "D":
                weak.append((("cell", path), current, inverted))
    return strong, weak, seen


def trace_chain(design, index, scan_in, scan_out_ports, clock_cache):
    chain = {"index": index, "flops": [], "clocks": set(), "labels": [], "error": None}
    net = design.ports.get(f"{scan_in}[{index}]")
    arrival, inverted, visited = DRIVE_NS, 0, set()
    if net is None:
        chain["error"] = f"no port {scan_in}[{index}]"
        return chain
    while True:
        strong, weak, seen = next_elements(design, net, scan_out_ports)
        chosen = strong or weak
        if len(chosen) != 1:
            where = chain["flops"][-1] if chain["flops"] else f"{scan_in}[{index}]"
            names = ", ".join(sorted(str(item[0][1]) for item in chosen))[:300]
            chain["error"] = f"after {where}: {len(chosen)} next elements ({names or 'none'})"

            # A net with several drivers on the way usually explains a branch
            for item in chosen:
                step = item[1]
                while step is not None:
                    drivers = design.drivers(step)
                    if len(drivers) > 1:
                        chain["error"] += f", through a net driven by {', '.join(drivers[:4])}"
                        return chain
                    step = seen[step][0]
            return chain
        element, last_net, polarity = chosen[0]

        # Every net on the way has one driver
        step, labels = last_net, []
        while step is not None:
            drivers = design.drivers(step)
            if len(drivers) != 1:
                chain["error"] = f"net toward {element[1]} has {len(drivers)} drivers ({', '.join(drivers[:4])})"
                return chain
            labels = [label[1] for label in design.labels.get(step, []) if label[0] == "pin"] + labels
            step = seen[step][0]
        chain["labels"] += labels
        inverted ^= polarity

        if element[0] == "port":
            chain["end"] = element[1]
            break
        path = element[1]
        if path in visited:
            chain["error"] = f"loop at {path}"
            return chain
        visited.add(path)
        cell = design.cells[path]
        port, clock_inverted, reason = clock_source(design, design.net_of(path, "CLK"), clock_cache)
        if port is None:
            chain["error"] = f"clock of {path} not traced: {reason}"
            return chain
        edge = role(cell[0]).split("_")[1]
        if clock_inverted:
            edge = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}[edge]
        arrival = capture_time(edge, arrival)
        chain["flops"].append(path)
        chain["clocks"].add(port)
        pin = output_pin(cell)
        inverted ^= pin == "QN"
        net = design.net_of(path, pin)
        if net is None:
            chain["error"] = f"{path}.{pin} drives nothing"
            return chain

    # Shifts from a bit driven at DRIVE_NS to the first sample that shows it
    chain["delay"] = 0
    while PERIOD_NS * chain["delay"] + SAMPLE_NS <= arrival:
        chain["delay"] += 1
    chain["inverted"] = inverted
    return chain


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check_chain(chain, scan_out, block_instances, block_width):
    index = chain["index"]
    if chain["error"]:
        return f"chain {index} not traced: {chain['error']}"
    if chain["end"] != f"{scan_out}[{index}]":
        return f"chain {index} ends at {chain['end']}"
    if not chain["flops"]:
        return f"chain {index} holds no flop"
    if len(chain["clocks"]) != 1:
        return f"chain {index} mixes clocks {sorted(chain['clocks'])}"
    last = chain["flops"][-1]
    if ("u_sync" in last and "stage1" in last) or "u_reset_sync" in last:
        return f"chain {index} ends on synchronizer stage {last}"
    if block_instances is not None:
        crossings = [label for label in chain["labels"] if ".scan_in[" in label or ".scan_out[" in label]
        expected = []
        if index < len(block_instances) * block_width:
            instance = block_instances[index // block_width]
            expected = [f"{instance}.scan_in[{index % block_width}]", f"{instance}.scan_out[{index % block_width}]"]
        if crossings != expected:
            return f"chain {index} crosses {crossings or 'no block'}, expected {expected or 'no block'}"
    return None


def write_lengths(path, chains):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/scan_shift.py: traced chains\n")
        handle.write("chain\tclock\tflops\tnames\n")
        for chain in chains:
            if not chain["traced"]:
                continue
            clock = ",".join(sorted(chain["clocks"]))
            handle.write(f"{chain['index']}\t{clock}\t{len(chain['flops'])}\t{' '.join(chain['flops'])}\n")


def read_lengths(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            table[int(fields[0])] = (fields[1], int(fields[2]))
    if not table:
        raise ValueError(f"{path} lists no chain")
    return table


def check_lengths(chains, reference, added):
    # Each chain keeps its reference clock and grows by the added flops
    # that it carries; each added flop sits in exactly one chain
    problems = []
    places = {pattern: [] for pattern in added}
    for chain in chains:
        index = chain["index"]
        if index not in reference:
            problems.append(f"chain {index} is not in the reference")
            continue
        clock, length = reference[index]
        found = [flop for flop in chain["flops"] if any(fnmatch.fnmatchcase(flop, pattern) for pattern in added)]
        for pattern in added:
            places[pattern] += [(index, flop) for flop in chain["flops"] if fnmatch.fnmatchcase(flop, pattern)]
        now = ",".join(sorted(chain["clocks"]))
        if now != clock:
            problems.append(f"chain {index} is clocked by {now}, the reference by {clock}")
        if len(chain["flops"]) != length + len(found):
            problems.append(f"chain {index} holds {len(chain['flops'])} flops, expected {length} and {len(found)} added")
        elif found:
            print(f"Chain {index:>2}: {length} + {len(found)} = {len(chain['flops'])} flops, added {' '.join(found)}")
    for index in sorted(set(reference) - {chain["index"] for chain in chains}):
        problems.append(f"reference chain {index} is missing")
    for pattern, where in places.items():
        if len(where) != 1:
            problems.append(f"added flop {pattern} is in {len(where)} chains ({', '.join(f'{index}:{flop}' for index, flop in where) or 'none'})")
    return problems


# ============================================================================
# Chain membership
# ============================================================================
# The spare map's reading rules are those of scripts/spare_map.tcl: '#'
# comment lines, one header line, then one row a cell, each field checked,
# no name twice, at least one row, and a spare register of its role's one
# master.

SPARE_HEADER = ["group", "name", "master", "role", "x", "y", "orient"]
SPARE_ROLES = ["flop", "clock_gate", "leaf_buffer", "nand2", "nor2", "and2", "or2", "inverter", "aoi22", "oai22",
               "xor2", "repeater", "hold_delay", "tie_high", "tie_low"]
SPARE_ORIENTS = ["R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"]
SPARE_REGISTERS = {"flop": "SDFHx1_ASAP7_75t_R", "clock_gate": "ICGx1_ASAP7_75t_R"}
SPARE_NAME = re.compile(r"(^|/)spare_\d\d_[a-z]")


def read_spare_map(path):
    # Name to (group, master, role, x, y, orient) of every row
    if not os.path.isfile(path):
        raise ValueError(f"spare map {path}: no such file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    cells, headed = {}, False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        where = f"spare map {path}:{number}"
        fields = line.split("\t")
        if fields == SPARE_HEADER:
            if headed:
                raise ValueError(f"{where}: second header line")
            headed = True
            continue
        if not headed:
            raise ValueError(f"{where}: row before the header line: '{line}'")
        if len(fields) != len(SPARE_HEADER):
            raise ValueError(f"{where}: {len(fields)} fields, not {len(SPARE_HEADER)}: '{line}'")
        group, name, master, kind, x, y, orient = fields
        if not re.fullmatch(r"spare_\d\d", group):
            raise ValueError(f"{where}: group '{group}' is not spare_NN")
        if kind not in SPARE_ROLES:
            raise ValueError(f"{where}: role '{kind}' is none of the spare roles")
        if not re.fullmatch(rf"{group}_{kind}(_\d+)?", name):
            raise ValueError(f"{where}: name '{name}' is not {group}_{kind} with an optional _K")
        if not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master):
            raise ValueError(f"{where}: master '{master}' is no ASAP7 cell")
        for value in (x, y):
            if not re.fullmatch(r"-?\d+\.\d{3}", value):
                raise ValueError(f"{where}: '{value}' is no place in um with 3 decimals")
        if orient not in SPARE_ORIENTS:
            raise ValueError(f"{where}: orient '{orient}' is no database orientation")
        if kind in SPARE_REGISTERS and master != SPARE_REGISTERS[kind]:
            raise ValueError(f"{where}: {name} is a {kind} of {master}, spare {kind}s are {SPARE_REGISTERS[kind]}")
        if name in cells:
            raise ValueError(f"{where}: {name} is listed twice")
        cells[name] = (group, master, kind, x, y, orient)
    if not headed:
        header = "\\t".join(SPARE_HEADER)
        raise ValueError(f"spare map {path}: no header line '{header}'")
    if not cells:
        raise ValueError(f"spare map {path}: no cell")
    return cells


def check_membership(design, top, chains, spare_maps):
    # Every scan flop of every module copy on a traced chain, but the spare
    # flops of the module's map, each by name and with the map's master.
    # spare_maps holds a module's (map path, cells); returns the problems.
    on_chain = {}
    for chain in chains:
        if chain["traced"]:
            for flop in chain["flops"]:
                on_chain[flop] = chain["index"]
    scan_cells = {}

    def is_scan_flop(cell):
        if cell not in scan_cells:
            kind, definition = design.definition(cell)
            scan_cells[cell] = kind == "cell" and "SI" in definition.direction
        return scan_cells[cell]

    # Each map against its module's netlist
    problems, spare_flops = [], {}
    for module, (path, cells) in spare_maps.items():
        masters = {name: cell for cell, name, pins, line in design.netlists[module].instances}
        spare_flops[module] = set()
        for name, entry in cells.items():
            master = masters.get(name)
            if master is None:
                problems.append(f"spare {name} of the map {path} is not in the netlist of {module}")
            elif master != entry[1]:
                problems.append(f"spare {name} is {master} in the netlist of {module}, {entry[1]} in the map {path}")
            elif is_scan_flop(master):
                spare_flops[module].add(name)
    for module in design.copies:
        if module not in spare_maps:
            named = [name for cell, name, pins, line in design.netlists[module].instances if SPARE_NAME.search(name)]
            if named:
                problems.append(f"{len(named)} cells of {module} are named as spares ({named[0]} first) "
                                f"but --spare-map gives no map of {module}")

    # Every scan flop of the flat design
    scan_flops, chained, set_aside = 0, 0, {module: 0 for module in spare_maps}
    for path in sorted(design.cells, key=natural_key):
        if not is_scan_flop(design.cells[path][0]):
            continue
        scan_flops += 1
        chained += path in on_chain
        module, name = design.owner[path]
        if name in spare_flops.get(module, ()):
            if path in on_chain:
                problems.append(f"spare flop {path} is on chain {on_chain[path]}")
            else:
                set_aside[module] += 1
        elif path not in on_chain:
            problems.append(f"scan flop {path} is on no traced chain")
    print(f"Membership: {scan_flops} scan flops, {chained} on traced chains")
    if not spare_maps:
        print("Membership: spares set aside: 0 (no spare map)")
    for module, (path, cells) in spare_maps.items():
        copies = "" if module == top else f" in {len(design.copies[module])} copies of {module}"
        print(f"Membership: spares set aside: {set_aside[module]} (map {path}){copies}")
    return problems


# ============================================================================
# Simulation
# ============================================================================

def write_wrappers(design, path):
    # Threshold flavours (_L, _SL) as wrappers of the regular cell models
    used = sorted({cell for cell, pins in design.cells.values() if flavour_base(cell) != cell})
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: ASAP7 flavour cells on the regular models\n")
        handle.write("`timescale 1ns/10ps\n")
        for cell in used:
            model = design.library[flavour_base(cell)]
            ports = model.ports
            if not ports:
                handle.write(f"module {cell};\nendmodule\n")
                continue
            handle.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  {model.direction[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            handle.write(f"  {flavour_base(cell)} u_cell ({connections});\n")
            handle.write("endmodule\n")


def write_bench(path, top, clocks, resets, scan_enable, scan_in, scan_out, width, cycles, stimulus):
    lines = [
        "// Generated by scripts/scan_shift.py: scan shift bench",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  reg clock = 1'b0;",
        f"  reg  [{width - 1}:0] scan_in_bits = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out_bits;",
        f"  reg  [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  always #{RISE_NS} clock = ~clock;",
        "",
    ]
    connections = []
    for port in top.ports:
        size = len(top.bits(port))
        direction = top.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets or port == scan_enable:
            connections.append(f".{port}({size}'b1)" if size == 1 else f".{port}({{{size}{{1'b1}}}})")
        elif port == scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            connections.append(f".{port}({size}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{DRIVE_NS} scan_in_bits = stimulus[cycle];",
        f"      #{SAMPLE_NS - DRIVE_NS} $display(\"SCAN %0d %b\", cycle, scan_out_bits);",
        f"      #{PERIOD_NS - SAMPLE_NS};",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cpus):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    return code, time.time() - started


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset-low", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--block", help="hardened block whose copy T carries chains WT to WT+W-1")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cpus", default="", help="CPU list for taskset")
    parser.add_argument("--lengths", help="table of the traced chains to write")
    parser.add_argument("--trace-only", action="store_true", help="trace and check the chains, no simulation")
    parser.add_argument("--reference", help="table of chains whose lengths the added flops extend")
    parser.add_argument("--added", action="append", default=[], help="flop added to a chain (fnmatch pattern)")
    parser.add_argument("--spare-map", action="append", default=[], metavar="[MODULE=]FILE",
                        help="spare map of a netlist module, the top's if MODULE is left out")
    arguments = parser.parse_args()
    if arguments.added and not arguments.reference:
        stop("--added needs --reference")

    # Spare maps, one a module
    spare_maps = {}
    for given in arguments.spare_map:
        module, equals, path = given.partition("=")
        if not equals or not re.fullmatch(r"[A-Za-z_][\w$]*", module):
            module, path = arguments.top, given
        if module in spare_maps:
            stop(f"--spare-map gives two maps of {module}")
        try:
            spare_maps[module] = (path, read_spare_map(path))
        except (ValueError, OSError, UnicodeDecodeError) as error:
            stop(f"spare map not read: {error}")

    # Inputs
    for path in arguments.netlist + arguments.model:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    cell_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*.v")))
    cell_files.append(os.path.join(arguments.cells, "empty.v"))
    if len(cell_files) < 2 or not all(os.path.isfile(path) for path in cell_files):
        stop(f"ASAP7 cell models not found in {arguments.cells}")
    for tool in ("iverilog", "vvp"):
        if subprocess.call(["sh", "-c", f"command -v {tool}"], stdout=subprocess.DEVNULL) != 0:
            stop(f"{tool} not found")
    os.makedirs(arguments.out, exist_ok=True)

    # Netlists and models
    started = time.time()
    netlists, models, library = {}, {}, {}
    try:
        for path in arguments.netlist:
            netlists.update(read_netlist(path))
        for path in arguments.model:
            models.update(read_models(path))
        for path in cell_files:
            library.update(read_models(path))
    except (SyntaxError, OSError) as error:
        stop(f"netlist not read: {error}")
    if arguments.top not in netlists:
        stop(f"no module {arguments.top} in the netlists")
    try:
        design = Design(arguments.top, netlists, models, library)
    except LookupError as error:
        stop(f"netlist not linked: {error}")
    top = netlists[arguments.top]
    for port in arguments.clock + arguments.reset_low + [arguments.scan_enable, arguments.scan_in, arguments.scan_out]:
        if port not in top.direction:
            stop(f"{arguments.top} has no port {port}")
    width = len(top.bits(arguments.scan_in))
    if len(top.bits(arguments.scan_out)) != width:
        stop(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    print(f"Read {len(design.cells)} cells of {arguments.top} in {time.time() - started:.0f} s")
    for module, (path, cells) in spare_maps.items():
        if module not in design.copies:
            stop(f"spare map {path} is of {module}, which is no netlist module of {arguments.top}")

    # Blocks that carry chains
    block_instances, block_width = None, 0
    if arguments.block:
        if arguments.block not in netlists:
            stop(f"no netlist of block {arguments.block}")
        block_width = len(netlists[arguments.block].bits(arguments.scan_in))
        block_instances = sorted((name for cell, name, pins, line in top.instances if cell == arguments.block),
                                 key=natural_key)

    # Chains
    scan_out_ports = {f"{arguments.scan_out}[{index}]" for index in range(width)}
    clock_cache = {}
    chains = []
    for index in range(width):
        chain = trace_chain(design, index, arguments.scan_in, scan_out_ports, clock_cache)
        problem = check_chain(chain, arguments.scan_out, block_instances, block_width)
        chain["traced"] = not chain["error"] and chain.get("end") == f"{arguments.scan_out}[{index}]"
        if problem:
            fail(problem)
        chains.append(chain)

    print()
    print(f"{'Chain':>5}  {'Clock':<6} {'Flops':>6} {'Shift':>6}  {'Polarity':<9} {'Last flop'}")
    for chain in chains:
        if chain["error"] or "delay" not in chain:
            print(f"{chain['index']:>5}  not traced")
            continue
        clock = ",".join(sorted(chain["clocks"])) or "-"
        polarity = "inverted" if chain["inverted"] else "true"
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {clock:<6} {len(chain['flops']):>6} {chain['delay']:>6}  {polarity:<9} {last}")
        crossings = [label for label in chain["labels"] if ".scan_" in label]
        if crossings:
            print(f"{'':>7}through {' '.join(crossings)}")
    print()

    # Every scan flop on a chain, but the spares of the maps
    for problem in check_membership(design, arguments.top, chains, spare_maps):
        fail(problem)
    print()

    # Chain table, and lengths against the reference
    if arguments.lengths:
        write_lengths(arguments.lengths, chains)
        print(f"Chain table written to {arguments.lengths}")
    if arguments.reference:
        try:
            reference = read_lengths(arguments.reference)
        except (ValueError, OSError) as error:
            stop(f"reference not read: {error}")
        for problem in check_lengths(chains, reference, arguments.added):
            fail(problem)
        print()
    if arguments.trace_only:
        print("SCAN TRACE FAIL" if failures else "SCAN TRACE PASS")
        sys.exit(1 if failures else 0)

    simulated = [chain for chain in chains if chain["traced"]]
    if not simulated:
        stop("no chain traced, nothing to simulate")

    # Stimulus: random bits on every chain, enough for each to fill and
    # then carry more than its own length plus EXTRA checked bits
    cycles = 2 * max(chain["delay"] for chain in simulated) + EXTRA
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for index in range(width)] for cycle in range(cycles)]
    stimulus = os.path.join(arguments.out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: scan_in bits, one cycle a line\n")
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    wrappers = os.path.join(arguments.out, "asap7_flavours.v")
    write_bench(bench, top, set(arguments.clock), set(arguments.reset_low), arguments.scan_enable,
                arguments.scan_in, arguments.scan_out, width, cycles, os.path.abspath(stimulus))
    write_wrappers(design, wrappers)

    # Icarus, four-state, so that an unknown or floating bit is seen as such
    image = os.path.join(arguments.out, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench] + \
        arguments.netlist + arguments.model + [wrappers] + cell_files
    code, seconds = run(compile_command, os.path.join(arguments.out, "compile.log"), arguments.cpus)
    print(f"Compiled in {seconds:.0f} s (exit {code})")
    if code != 0 or not os.path.isfile(image):
        stop(f"compile failed, see {arguments.out}/compile.log")
    log = os.path.join(arguments.out, "simulate.log")
    code, seconds = run(["vvp", "-n", image], log, arguments.cpus)
    print(f"Simulated {cycles} cycles in {seconds:.0f} s (exit {code})")
    if code != 0:
        stop(f"simulation failed, see {log}")

    # Outputs against the delayed inputs
    samples, done = {}, False
    with open(log) as handle:
        for line in handle:
            match = re.fullmatch(r"SCAN (\d+) ([01xzXZ]+)\s*", line)
            if match:
                samples[int(match.group(1))] = match.group(2).lower()[::-1]
            elif line.strip() == "SCAN DONE":
                done = True
    if not done or len(samples) != cycles or any(len(bits) != width for bits in samples.values()):
        stop(f"simulation log incomplete ({len(samples)} of {cycles} cycles), see {log}")

    for chain in simulated:
        index, delay = chain["index"], chain["delay"]
        wrong, unknown, first = 0, 0, None
        for cycle in range(delay, cycles):
            expected = str(pattern[cycle - delay][index] ^ chain["inverted"])
            seen = samples[cycle][index]
            if seen in "xz":
                unknown += 1
            elif seen != expected:
                wrong += 1
            else:
                continue
            if first is None:
                first = f"cycle {cycle} gave {seen}, expected {expected}"
        checked = cycles - delay
        if wrong or unknown:
            fail(f"chain {index}: {wrong} wrong and {unknown} unknown of {checked} bits, first at {first}")
        else:
            print(f"Chain {index:>2}: {checked} bits intact after {delay} shifts")

    print()
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
