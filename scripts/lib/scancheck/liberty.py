# Liberty cell reader

import re

from .errors import CheckError

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^ \t\r\n(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    __slots__ = ('kind', 'args', 'attrs', 'groups', 'line')

    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []
        self.line = line

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


def _tokens(text, path):
    line = 1
    pos = 0
    for match in TOKEN.finditer(text):
        if match.start() != pos:
            raise CheckError(f'{path}:{line}: unreadable text')
        pos = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ('space', 'comment'):
            line += value.count('\n')
            continue
        if kind == 'string':
            yield line, 'word', value[1:-1].replace('\\\n', '')
            line += value.count('\n')
            continue
        yield line, kind, value
    if pos != len(text):
        raise CheckError(f'{path}:{line}: unreadable text')


def parse(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    tokens = list(_tokens(text, path))
    index = 0
    count = len(tokens)

    def expect(value):
        nonlocal index
        if index >= count or tokens[index][2] != value:
            where = tokens[index][0] if index < count else tokens[-1][0]
            raise CheckError(f'{path}:{where}: expected "{value}"')
        index += 1

    def statement(parent):
        nonlocal index
        line, kind, name = tokens[index]
        if kind != 'word':
            raise CheckError(f'{path}:{line}: unexpected "{name}"')
        index += 1
        if index < count and tokens[index][2] == ':':
            index += 1
            parts = []
            first = tokens[index][0] if index < count else line
            # Some kit files leave out the semicolon, so a value also ends with its line
            while index < count and tokens[index][2] not in (';', '}') and tokens[index][0] == first:
                parts.append(tokens[index][2])
                index += 1
            if index < count and tokens[index][2] == ';':
                index += 1
            parent.attrs[name] = ' '.join(parts)
            return
        expect('(')
        args = []
        while tokens[index][2] != ')':
            if tokens[index][2] != ',':
                args.append(tokens[index][2])
            index += 1
        index += 1
        if index < count and tokens[index][2] == '{':
            index += 1
            group = Group(name, args, line)
            while tokens[index][2] != '}':
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < count and tokens[index][2] == ';':
                index += 1
            parent.attrs.setdefault(name, args)

    root = Group('root', [], 0)
    try:
        while index < count:
            statement(root)
    except IndexError:
        raise CheckError(f'{path}: unexpected end of file') from None
    return root


class Pin:
    __slots__ = ('name', 'direction', 'function', 'three_state', 'clock', 'attrs')

    def __init__(self, name, direction, function=None, three_state=None, clock=False, attrs=None):
        self.name = name
        self.direction = direction
        self.function = function
        self.three_state = three_state
        self.clock = clock
        self.attrs = attrs or {}


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.buses = {}
        self.flops = []
        self.latches = []
        self.statetable = False
        self.statetables = []
        self.test_signals = {}
        self.clock_gate = None
        self.dont_use = False
        self.source = None

    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == 'input']

    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == 'output']


class Library:
    def __init__(self):
        self.cells = {}
        self.paths = []

    def read(self, path):
        root = parse(path)
        for library in root.children('library'):
            types = {}
            for group in library.children('type'):
                try:
                    low = int(group.attrs.get('bit_from', '0'))
                    high = int(group.attrs.get('bit_to', '0'))
                except ValueError:
                    raise CheckError(f'{path}:{group.line}: bad bus type') from None
                types[group.args[0]] = (low, high)
            for group in library.children('cell'):
                cell = _read_cell(group, types, path)
                cell.source = path
                self.cells.setdefault(cell.name, cell)
        self.paths.append(path)

    def get(self, name):
        return self.cells.get(name)


def _read_pin(group, name):
    direction = group.attrs.get('direction', '').strip()
    return Pin(name, direction, group.attrs.get('function'), group.attrs.get('three_state'),
               group.attrs.get('clock', '') == 'true' or 'clock_gate_clock_pin' in group.attrs, dict(group.attrs))


def _read_cell(group, types, path):
    cell = Cell(group.args[0])
    try:
        cell.area = float(group.attrs.get('area', '0'))
    except ValueError:
        cell.area = 0.0
    cell.dont_use = group.attrs.get('dont_use', '') == 'true'
    cell.clock_gate = group.attrs.get('clock_gating_integrated_cell')
    for child in group.groups:
        if child.kind == 'pin':
            for name in child.args:
                pin = _read_pin(child, name)
                if pin.direction in ('input', 'output', 'inout'):
                    cell.pins[name] = pin
        elif child.kind == 'bus':
            name = child.args[0]
            bus_type = child.attrs.get('bus_type')
            if bus_type not in types:
                raise CheckError(f'{path}:{child.line}: bus {name} has unknown type {bus_type}')
            low, high = types[bus_type]
            direction = child.attrs.get('direction', '').strip()
            cell.buses[name] = (direction, low, high)
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                cell.pins[f'{name}[{bit}]'] = Pin(f'{name}[{bit}]', direction)
        elif child.kind == 'ff':
            cell.flops.append({'state': child.args, **child.attrs})
        elif child.kind == 'latch':
            cell.latches.append({'state': child.args, **child.attrs})
        elif child.kind == 'statetable':
            cell.statetable = True
            cell.statetables.append({'inputs': child.args[0].split() if child.args else [],
                                     'states': child.args[1].split() if len(child.args) > 1 else [],
                                     'table': child.attrs.get('table', '')})
        elif child.kind == 'test_cell':
            for pin in child.children('pin'):
                if 'signal_type' in pin.attrs:
                    cell.test_signals[pin.args[0]] = pin.attrs['signal_type'].strip('"')
    return cell
