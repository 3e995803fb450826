# ============================================================================
# netlist_reader.py  Flat netlist and Liberty pins for the breakdown scripts
# ============================================================================
#
# Reads one flat structural Verilog module and the pin directions of its
# cells from Liberty. Anything that the reader does not know, a statement,
# a token, a cell without Liberty or a pin that its cell lacks, raises
# ReadError, and each script exits non-zero on it.

import gzip
import re


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(cell|pin|bus|bundle)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(input|output|inout|internal)"?\s*;')
CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?\s*;')
GATING = re.compile(r'^\s*clock_gating_integrated_cell\s*:')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def read_liberty(paths, wanted=None):
    """Return {cell: {'pins': {pin: direction}, 'clocks': set, 'gate': bool, 'area': um2}}.
    A bus gives its direction to its name; a netlist connects it as a whole."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open_text(path) as handle:
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        cell = name if wanted is None or name in wanted else None
                        cell_depth = depth
                        if cell is not None:
                            cells[cell] = {'pins': {}, 'clocks': set(), 'gate': False, 'area': None}
                    elif cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                elif cell is not None:
                    match = DIRECTION.match(line)
                    if match and pin is not None:
                        cells[cell]['pins'][pin] = match.group(1)
                    elif pin is not None and CLOCK.match(line):
                        cells[cell]['clocks'].add(pin)
                    elif GATING.match(line):
                        cells[cell]['gate'] = True
                    elif pin is None and depth == cell_depth + 1 and AREA.match(line):
                        cells[cell]['area'] = float(AREA.match(line).group(1))
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        if depth != 0:
            raise ReadError('%s: unbalanced braces at the end' % path)
    return cells


def liberty_paths(power_tcl):
    """The Liberty files that the sign-off power run read, from its power.tcl."""
    with open(power_tcl) as handle:
        for line in handle:
            if line.startswith('set ::so::libs [list '):
                return re.findall(r'"([^"]+)"', line)
    raise ReadError('%s: no line "set ::so::libs"' % power_tcl)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+\]|\[\d+:\d+\]|[(),.{}])")


def tokens(text, where):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReadError('%s: cannot read "%s"' % (where, text[position:position + 40]))
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}       # bit name -> direction
        self.vectors = {}     # name -> (msb, lsb)
        self.instances = {}   # name -> (cell, {pin: [net or None]})
        self.driver = {}      # net -> (instance, pin) or ('', port)
        self.loads = {}       # net -> [(instance, pin) or ('', port)]


def net_list(items, index, netlist, where):
    """Read one connection expression; return (nets, next index)."""
    item = items[index]
    if item == '{':
        nets = []
        index += 1
        while items[index] != '}':
            more, index = net_list(items, index, netlist, where)
            nets.extend(more)
            if items[index] == ',':
                index += 1
        return nets, index + 1
    if "'" in item:
        width = int(item.split("'")[0])
        return [None] * width, index + 1
    if item.startswith('\\'):
        return [item[1:]], index + 1
    if re.match(r'[A-Za-z_]', item):
        if index + 1 < len(items) and re.match(r'\[\d+\]$', items[index + 1]):
            return [item + items[index + 1]], index + 2
        if item in netlist.vectors:
            msb, lsb = netlist.vectors[item]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (item, bit) for bit in range(msb, lsb + step, step)], index + 1
        return [item], index + 1
    raise ReadError('%s: unexpected "%s" in a connection' % (where, item))


def read_netlist(path, cells):
    """Read the single module of a flat netlist, checking every cell and pin
    against the Liberty pins in cells."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    netlist = Netlist()
    statements = text.split(';')
    ended = False
    for number, statement in enumerate(statements):
        where = '%s: statement %d' % (path, number + 1)
        items = tokens(statement, where)
        if not items:
            continue
        if items[0] == 'endmodule':
            if len(items) != 1 or ended:
                raise ReadError('%s: more than one module' % where)
            ended = True
            continue
        if ended:
            raise ReadError('%s: text after endmodule' % where)
        head = items[0]
        if head == 'module':
            if netlist.module is not None:
                raise ReadError('%s: a second module' % where)
            netlist.module = items[1]
            continue
        if netlist.module is None:
            raise ReadError('%s: statement before the module' % where)
        if head in ('input', 'output', 'inout', 'wire'):
            rest = items[1:]
            bits = None
            if rest and re.match(r'\[\d+:\d+\]$', rest[0]):
                msb, lsb = (int(value) for value in rest[0][1:-1].split(':'))
                bits = (msb, lsb)
                rest = rest[1:]
            names = [name.lstrip('\\') for name in rest if name != ',']
            for name in names:
                if bits is not None:
                    netlist.vectors[name] = bits
                if head == 'wire':
                    continue
                step = -1 if bits and bits[0] >= bits[1] else 1
                members = ['%s[%d]' % (name, bit) for bit in range(bits[0], bits[1] + step, step)] if bits else [name]
                for member in members:
                    netlist.ports[member] = head
                    if head == 'input':
                        netlist.driver[member] = ('', member)
                    else:
                        netlist.loads.setdefault(member, []).append(('', member))
            continue
        if head == 'assign':
            raise ReadError('%s: assign statements are not read' % where)
        if len(items) < 3 or items[2] != '(' or items[-1] != ')':
            raise ReadError('%s: unknown statement "%s"' % (where, ' '.join(items[:6])))
        cell = head
        name = items[1].lstrip('\\')
        if cell not in cells:
            raise ReadError('%s: cell %s of %s has no Liberty' % (where, cell, name))
        if name in netlist.instances:
            raise ReadError('%s: instance %s twice' % (where, name))
        pins = {}
        index = 3
        while index < len(items) - 1:
            if items[index] == ',':
                index += 1
                continue
            if items[index] != '.':
                raise ReadError('%s: connection by order in %s' % (where, name))
            pin = items[index + 1]
            if items[index + 2] != '(':
                raise ReadError('%s: bad connection %s/%s' % (where, name, pin))
            if items[index + 3] == ')':
                pins[pin] = []
                index += 4
                continue
            nets, index = net_list(items, index + 3, netlist, where)
            if items[index] != ')':
                raise ReadError('%s: bad connection %s/%s' % (where, name, pin))
            index += 1
            direction = cells[cell]['pins'].get(pin)
            if direction is None:
                raise ReadError('%s: cell %s has no pin %s' % (where, cell, pin))
            pins[pin] = nets
            for net in nets:
                if net is None:
                    continue
                if direction == 'output':
                    if net in netlist.driver:
                        raise ReadError('%s: net %s has two drivers' % (where, net))
                    netlist.driver[net] = (name, pin)
                elif direction == 'input':
                    netlist.loads.setdefault(net, []).append((name, pin))
                else:
                    raise ReadError('%s: pin %s/%s is %s' % (where, cell, pin, direction))
        netlist.instances[name] = (cell, pins)
    if not ended:
        raise ReadError('%s: no endmodule' % path)
    return netlist


def cells_of(path):
    """The cell names that a netlist instantiates, to limit Liberty reading."""
    found = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(', line)
            if match and match.group(1) not in ('module',):
                found.add(match.group(1))
    return found
