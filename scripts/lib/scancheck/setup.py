# Setup file and name patterns

import re

from .errors import CheckError


def pattern_match(pattern, name):
    """Match with '*' as the only wildcard; brackets and dots are literal."""
    parts = [re.escape(p) for p in pattern.split('*')]
    return re.fullmatch('.*'.join(parts), name, re.DOTALL) is not None


def natural_key(name):
    return [(0, int(p), '') if p.isdigit() else (1, 0, p) for p in re.split(r'(\d+)', name)]


class Setup:
    def __init__(self):
        self.path = None
        self.chains = None
        self.scan_in = None
        self.scan_out = None
        self.test_clock = None
        self.registers = []
        self.shift_values = []
        self.scan_enable = None
        self.hold_margin = None
        self.setup_margin = None
        self.critical_launchers = None
        self.port_links = None

    def scan_ports(self, ports):
        """Scan-in and scan-out port lists in natural order, checked against the chain count."""
        result = []
        for label, pattern in (('scan_in', self.scan_in), ('scan_out', self.scan_out)):
            names = sorted((p for p in ports if pattern_match(pattern, p)), key=natural_key)
            if not names:
                raise CheckError(f'{self.path}: {label} pattern {pattern} matches no port')
            if len(names) != self.chains:
                raise CheckError(f'{self.path}: {label} pattern {pattern} matches {len(names)} ports, '
                                 f'chains is {self.chains}')
            result.append(names)
        return result

    def is_register(self, name):
        return any(pattern_match(p, name) for p in self.registers)


def read(path):
    setup = Setup()
    setup.path = path
    try:
        with open(path, encoding='utf-8') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}') from None
    records = [(n + 1, line.split()) for n, line in enumerate(lines)
               if line.strip() and not line.strip().startswith('#')]
    if not records or records[0][1] != ['clutha-setup', '1']:
        raise CheckError(f'{path}:1: expected "clutha-setup 1"')
    sizes = {'chains': 2, 'scan_in': 2, 'scan_out': 2, 'test_clock': 2, 'register': 2,
             'shift_value': 3, 'scan_enable': 3, 'hold_margin': 2, 'setup_margin': 2,
             'critical_launchers': 2, 'port_links': 2}
    for number, fields in records[1:]:
        key = fields[0]
        if key not in sizes:
            raise CheckError(f'{path}:{number}: unknown record "{key}"')
        if len(fields) != sizes[key]:
            raise CheckError(f'{path}:{number}: "{key}" needs {sizes[key] - 1} fields')
        once = key in ('chains', 'scan_in', 'scan_out', 'test_clock', 'scan_enable', 'hold_margin',
                       'setup_margin', 'critical_launchers', 'port_links')
        if once and getattr(setup, key) is not None:
            raise CheckError(f'{path}:{number}: second "{key}" record')
        if key == 'chains':
            if not fields[1].isdigit() or int(fields[1]) < 1:
                raise CheckError(f'{path}:{number}: bad chain count {fields[1]}')
            setup.chains = int(fields[1])
        elif key in ('scan_in', 'scan_out', 'test_clock'):
            setattr(setup, key, fields[1])
        elif key == 'register':
            setup.registers.append(fields[1])
        elif key == 'shift_value':
            if fields[2] not in ('0', '1'):
                raise CheckError(f'{path}:{number}: shift value must be 0 or 1')
            setup.shift_values.append((fields[1], int(fields[2])))
        elif key == 'scan_enable':
            setup.scan_enable = (fields[1], fields[2])
        elif key == 'hold_margin':
            try:
                setup.hold_margin = float(fields[1])
            except ValueError:
                raise CheckError(f'{path}:{number}: bad hold margin') from None
        elif key in ('setup_margin', 'critical_launchers'):
            setattr(setup, key, fields[1])
        elif key == 'port_links':
            if fields[1] not in ('plan', 'after_route'):
                raise CheckError(f'{path}:{number}: port_links must be plan or after_route')
            setup.port_links = fields[1]
    for key in ('chains', 'scan_in', 'scan_out', 'test_clock', 'scan_enable'):
        if getattr(setup, key) is None:
            raise CheckError(f'{path}: missing "{key}" record')
    if not setup.registers or not setup.shift_values:
        raise CheckError(f'{path}: missing "register" or "shift_value" record')
    return setup
