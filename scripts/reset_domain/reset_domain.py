#!/usr/bin/env python3
# Reset-domain check of a gate-level netlist

import argparse
import itertools
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'lib'))

from scancheck import liberty, netlist as verilog  # noqa: E402
from scancheck.errors import CheckError  # noqa: E402
from scancheck.function import Expr  # noqa: E402
from scancheck.setup import natural_key, pattern_match  # noqa: E402

CHECK_TIMINGS = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling', 'nochange_high_high',
                 'nochange_high_low', 'nochange_low_high', 'nochange_low_low')
ASYNC_TIMINGS = ('recovery_rising', 'recovery_falling', 'removal_rising', 'removal_falling')
EDGE_TIMINGS = ('rising_edge', 'falling_edge')
COMBINATIONAL_TIMINGS = ('', 'combinational', 'combinational_rise', 'combinational_fall', 'three_state_enable',
                         'three_state_disable', 'three_state_enable_rise', 'three_state_enable_fall',
                         'three_state_disable_rise', 'three_state_disable_fall')


def progress(message):
    print(f'reset_domain: {message}', flush=True)


def unquote(text):
    return (text or '').strip().strip('"').strip()


# Cell models from Liberty

class Model:
    """How one master moves values and reset sets from its inputs to its outputs."""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.next_state = None
        self.clock = None
        self.clear = None
        self.preset = None
        self.state = ()
        self.clock_pins = []
        self.enable_pins = []
        self.checked_pins = []
        self.arcs = {}


def _timings(group):
    """Every timing group under a pin or bus, with its type and related pins."""
    found = []
    for child in group.groups:
        if child.kind == 'timing':
            related = unquote(child.attrs.get('related_pin', '')).split()
            found.append((unquote(child.attrs.get('timing_type', '')), related))
        elif child.kind == 'pin':
            found.extend(_timings(child))
    return found


def _pins(group, types, path):
    """(name, direction, function, attrs, timings) for every pin and bus bit of a cell."""
    pins = []
    for child in group.groups:
        if child.kind == 'pin':
            for name in child.args:
                pins.append((name, unquote(child.attrs.get('direction', '')), child.attrs.get('function'),
                             child.attrs, _timings(child)))
        elif child.kind == 'bus':
            bus_type = child.attrs.get('bus_type', '').strip('"')
            if bus_type not in types:
                raise CheckError(f'{path}:{child.line}: bus {child.args[0]} has unknown type {bus_type}')
            low, high = types[bus_type]
            step = 1 if high >= low else -1
            timings = _timings(child)
            for bit in range(low, high + step, step):
                pins.append((f'{child.args[0]}[{bit}]', unquote(child.attrs.get('direction', '')), None,
                             child.attrs, timings))
    return pins


def _model(group, types, path):
    model = Model(group.args[0])
    pins = _pins(group, types, path)
    model.inputs = [p[0] for p in pins if p[1] == 'input']
    model.outputs = [p[0] for p in pins if p[1] in ('output', 'inout')]
    flops = group.children('ff')
    latches = group.children('latch')
    where = f'{path}:{group.line}: cell {model.name}'

    def expression(text, what):
        try:
            return Expr(unquote(text))
        except CheckError:
            raise CheckError(f'{where}: cannot read its {what} "{unquote(text)}"') from None

    if flops or latches:
        storage = (flops or latches)[0]
        if len(flops) + len(latches) > 1:
            raise CheckError(f'{where}: more than one ff or latch group')
        model.kind = 'flop' if flops else 'latch'
        model.state = tuple(a.strip() for a in storage.args)
        if flops:
            model.next_state = expression(storage.attrs.get('next_state', ''), 'next_state')
            model.clock = expression(storage.attrs.get('clocked_on', ''), 'clocked_on')
        else:
            model.next_state = expression(storage.attrs.get('data_in', ''), 'data_in')
            model.clock = expression(storage.attrs.get('enable', ''), 'enable')
        if 'clear' in storage.attrs:
            model.clear = expression(storage.attrs['clear'], 'clear')
        if 'preset' in storage.attrs:
            model.preset = expression(storage.attrs['preset'], 'preset')
        for name, direction, function, attrs, timings in pins:
            if direction in ('output', 'inout'):
                if not function:
                    raise CheckError(f'{where}: output {name} has no function')
                model.functions[name] = expression(function, f'function of {name}')
        return model

    if 'clock_gating_integrated_cell' in group.attrs:
        model.kind = 'gate'
        for name, direction, function, attrs, timings in pins:
            if direction != 'input':
                continue
            if 'clock_gate_clock_pin' in attrs or unquote(attrs.get('clock', '')) == 'true':
                model.clock_pins.append(name)
            else:
                model.enable_pins.append(name)
        if not model.clock_pins or not model.enable_pins:
            raise CheckError(f'{where}: a clock gate without a clock or an enable pin')
        return model

    if group.children('statetable'):
        raise CheckError(f'{where}: a state table that is neither a flop, a latch nor a clock gate')

    # A macro is recognised by the timing checks on its inputs
    checked = [p for p in pins if p[1] == 'input' and any(t[0] in CHECK_TIMINGS + ASYNC_TIMINGS for t in p[4])]
    if checked or group.children('memory'):
        model.kind = 'macro'
        for name, direction, function, attrs, timings in pins:
            kinds = {t[0] for t in timings}
            if direction == 'input':
                if kinds & set(ASYNC_TIMINGS):
                    raise CheckError(f'{where}: input {name} has a recovery or removal check, which the check '
                                     'cannot classify')
                if unquote(attrs.get('clock', '')) == 'true':
                    model.clock_pins.append(name)
                elif kinds & set(CHECK_TIMINGS):
                    model.checked_pins.append(name)
            elif direction in ('output', 'inout'):
                related = set()
                for kind, pins_related in timings:
                    if kind in EDGE_TIMINGS:
                        continue
                    if kind not in COMBINATIONAL_TIMINGS:
                        raise CheckError(f'{where}: output {name} has a timing arc of type {kind}')
                    related.update(pins_related)
                model.arcs[name] = sorted(related)
        return model

    if not model.outputs:
        model.kind = 'passive'
        return model
    for name, direction, function, attrs, timings in pins:
        if direction in ('output', 'inout'):
            if not function:
                raise CheckError(f'{where}: output {name} has no function and the cell has no storage group')
            model.functions[name] = expression(function, f'function of {name}')
    model.kind = 'logic'
    return model


class Models:
    """Cell models, each built when a netlist first uses its master."""

    def __init__(self):
        self.groups = {}
        self.built = {}

    def __contains__(self, name):
        return name in self.groups

    def __getitem__(self, name):
        model = self.built.get(name)
        if model is None:
            model = self.built[name] = _model(*self.groups[name])
        return model

    def __len__(self):
        return len(self.groups)


def read_liberty(paths):
    models = Models()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f'missing Liberty file {path}')
        root = liberty.parse(path)
        libraries = root.children('library')
        if not libraries:
            raise CheckError(f'{path}: no library group')
        for library in libraries:
            types = {}
            for group in library.children('type'):
                try:
                    types[group.args[0]] = (int(group.attrs.get('bit_from', '0')), int(group.attrs.get('bit_to', '0')))
                except ValueError:
                    raise CheckError(f'{path}:{group.line}: bad bus type') from None
            for group in library.children('cell'):
                models.groups.setdefault(group.args[0], (group, types, path))
    return models


# Block configuration

class Config:
    def __init__(self):
        self.path = None
        self.ports = []
        self.constants = []
        self.port_constants = []
        self.macros = []
        self.storage = []
        self.synchronisers = []
        self.accepted = []


def read_config(path):
    config = Config()
    config.path = path
    try:
        with open(path, encoding='utf-8') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}') from None
    records = [(n + 1, line.split()) for n, line in enumerate(lines)
               if line.strip() and not line.strip().startswith('#')]
    if not records or records[0][1] != ['reset-domain', '1']:
        raise CheckError(f'{path}:1: expected "reset-domain 1"')
    for number, fields in records[1:]:
        key, values = fields[0], fields[1:]
        where = f'{path}:{number}'
        if key == 'reset_port' and len(values) == 1:
            if values[0] in config.ports:
                raise CheckError(f'{where}: reset port {values[0]} listed twice')
            config.ports.append(values[0])
        elif key in ('constant', 'constant_port') and len(values) == 2 and values[1] in ('0', '1'):
            target = config.constants if key == 'constant' else config.port_constants
            target.append((values[0], int(values[1]), where))
        elif key in ('macro', 'storage') and len(values) >= 1:
            target = config.macros if key == 'macro' else config.storage
            target.append((values[0], values[1:], where))
        elif key == 'synchroniser' and len(values) == 1:
            config.synchronisers.append((values[0], where))
        elif key == 'accept' and 'because' in values[2:] and values[-1] != 'because':
            split = values.index('because')
            config.accepted.append((values[0], values[1:split], ' '.join(values[split + 1:]), where))
        else:
            raise CheckError(f'{where}: cannot read "{" ".join(fields)}"')
    if not config.ports:
        raise CheckError(f'{path}: no reset_port record')
    for pattern, ports, where in config.macros + config.storage + [(a[0], a[1], a[3]) for a in config.accepted]:
        for port in ports:
            if port not in config.ports:
                raise CheckError(f'{where}: {port} is not a listed reset port')
    return config


# Netlist analysis

class Analysis:
    """Reset sets of every net, found in one pass in the order of the logic.

    Bit i of a net's mask is set when reset port i can change the net through the clear or set of a register. Bit
    i + count is set when the port reaches the net through logic alone, which a synchroniser's data input may do.
    """

    def __init__(self, design, models, config):
        self.design = design
        self.models = models
        self.config = config
        self.ports = config.ports
        self.count = len(config.ports)
        self.low = (1 << self.count) - 1
        self.value = {}
        self.mask = {}
        self.via = {}
        self.resets = {}
        self.forced = {}
        self.macro_resets = {}
        self.owners = {}
        self.cofactors = {}
        self.loop_cells = 0

    def names(self, bits):
        return '{' + ' '.join(p for i, p in enumerate(self.ports) if bits >> i & 1) + '}'

    def fold(self, mask):
        return (mask | mask >> self.count) & self.low

    def cofactor(self, expr, known):
        """(constant or None, pins the function still depends on) with some pins held constant."""
        key = (id(expr), tuple(sorted(known.items())))
        cached = self.cofactors.get(key)
        if cached is not None:
            return cached
        free = [n for n in expr.names if n not in known]
        values = dict(known)
        results = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            results[bits] = expr.evaluate(values)
        support = []
        for index, name in enumerate(free):
            for bits, result in results.items():
                if bits[index] == 0:
                    flipped = bits[:index] + (1,) + bits[index + 1:]
                    if results[flipped] != result:
                        support.append(name)
                        break
        outcomes = set(results.values())
        constant = outcomes.pop() if len(outcomes) == 1 else None
        cached = (constant, support)
        self.cofactors[key] = cached
        return cached

    def known(self, inst, names):
        result = {}
        for name in names:
            net = inst.pins.get(name)
            value = self.value.get(net)
            if value is not None:
                result[name] = value
        return result

    def merge(self, out_net, sources, inst_name):
        """Union the masks of some (pin, net) pairs onto a net, keeping the shortest way back for each bit."""
        mask = 0
        via = {}
        for pin, net in sources:
            bits = self.mask.get(net, 0)
            if not bits:
                continue
            mask |= bits
            back = self.via[net]
            while bits:
                bit = bits & -bits
                index = bit.bit_length() - 1
                depth = back[index][3] + 1
                if index not in via or depth < via[index][3]:
                    via[index] = (inst_name, pin, net, depth)
                bits ^= bit
        self.mask[out_net] = mask
        if via:
            self.via[out_net] = via

    def async_pins(self, inst, model):
        pins = []
        for expr in (model.clear, model.preset):
            if expr is not None:
                constant, support = self.cofactor(expr, self.known(inst, expr.names))
                pins.extend(support)
        return pins

    def evaluate(self, inst):
        model = self.models[inst.master]
        kind = model.kind
        if kind == 'logic':
            known = self.known(inst, model.inputs)
            for out, expr in model.functions.items():
                net = inst.pins.get(out)
                if net is None:
                    continue
                constant, support = self.cofactor(expr, {k: v for k, v in known.items() if k in expr.names})
                if constant is not None:
                    self.value[net] = constant
                    self.mask[net] = 0
                else:
                    self.merge(net, [(p, inst.pins.get(p)) for p in support], inst.name)
        elif kind in ('flop', 'latch'):
            forced = self.forced.get(inst.name)
            resets = 0
            if forced is None:
                for pin in self.async_pins(inst, model):
                    resets |= self.mask.get(inst.pins.get(pin), 0)
                resets = self.fold(resets)
            self.resets[inst.name] = resets
            state = {} if forced is None else dict(zip(model.state, (forced, 1 - forced)))
            for out, expr in model.functions.items():
                net = inst.pins.get(out)
                if net is None:
                    continue
                constant = None
                if forced is not None:
                    constant, _ = self.cofactor(expr, {n: state[n] for n in expr.names if n in state})
                self.value[net] = constant
                self.mask[net] = resets if constant is None else 0
                if resets and constant is None:
                    self.via[net] = {i: (inst.name, None, None, 0) for i in range(self.count) if resets >> i & 1}
        elif kind == 'macro':
            for out, related in model.arcs.items():
                net = inst.pins.get(out)
                if net is not None:
                    self.merge(net, [(p, inst.pins.get(p)) for p in related if p in inst.pins], inst.name)
        elif kind == 'gate':
            for out in model.outputs:
                net = inst.pins.get(out)
                if net is not None:
                    self.mask[net] = 0

    def dependencies(self, inst):
        """Input nets whose values an instance's outputs follow without a clock edge."""
        model = self.models[inst.master]
        if model.kind == 'logic':
            pins = model.inputs
        elif model.kind in ('flop', 'latch'):
            if inst.name in self.forced:
                return []
            pins = [n for e in (model.clear, model.preset) if e is not None for n in e.names]
        elif model.kind == 'macro':
            pins = sorted({p for related in model.arcs.values() for p in related})
        else:
            return []
        return [inst.pins[p] for p in pins if p in inst.pins]

    def run(self):
        design = self.design
        instances = design.instances

        # Seed ports and constants
        self.value[verilog.CONST0] = 0
        self.value[verilog.CONST1] = 1
        for index, port in enumerate(self.ports):
            if port not in design.port_net:
                raise CheckError(f'{self.config.path}: reset port {port} is not a port of {design.top}')
            if design.ports[port] != 'input':
                raise CheckError(f'{self.config.path}: reset port {port} is not an input')
            net = design.port_net[port]
            self.mask[net] = self.mask.get(net, 0) | 1 << (index + self.count)
            self.via.setdefault(net, {})[index + self.count] = (port, None, None, 0)
        for pattern, value, where in self.config.port_constants:
            matched = [p for p in design.port_order if pattern_match(pattern, p)]
            if not matched:
                raise CheckError(f'{where}: constant_port pattern {pattern} matches no port')
            for port in matched:
                self.value[design.port_net[port]] = value
                self.mask[design.port_net[port]] = 0
        for pattern, value, where in self.config.constants:
            matched = [n for n, i in instances.items()
                       if pattern_match(pattern, n) and self.models[i.master].kind in ('flop', 'latch')]
            if not matched:
                raise CheckError(f'{where}: constant pattern {pattern} matches no flop or latch')
            for name in matched:
                self.forced[name] = value

        # Order the instances so that every net is set before it is read
        drivers = {}
        for inst in instances.values():
            model = self.models[inst.master]
            for pin in model.outputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                if net in drivers or net in (verilog.CONST0, verilog.CONST1):
                    raise CheckError(f'net {net} has several drivers, {inst.name}/{pin} among them')
                drivers[net] = inst.name
        for port, direction in design.ports.items():
            if direction == 'input' and design.port_net[port] in drivers:
                raise CheckError(f'net {design.port_net[port]} is driven by port {port} and by '
                                 f'{drivers[design.port_net[port]]}')
        self.drivers = drivers
        waiting = {}
        readers = {}
        for name, inst in instances.items():
            count = 0
            for net in set(self.dependencies(inst)):
                if net in drivers:
                    readers.setdefault(drivers[net], []).append(name)
                    count += 1
            waiting[name] = count
        ready = [n for n, c in waiting.items() if c == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            self.evaluate(instances[name])
            for reader in readers.get(name, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        self.order = order

        # Settle loops by repeating them until no mask grows, since sets only ever grow
        left = [n for n, c in waiting.items() if c > 0]
        self.loop_cells = len(left)
        while left:
            before = [self.mask.get(n, 0) for n in self.mask]
            for name in left:
                self.evaluate(instances[name])
            if [self.mask.get(n, 0) for n in self.mask] == before:
                break

    def observed_nets(self):
        """Nets that reach a register, gate or macro input or an output port through logic."""
        design = self.design
        observed = set()
        for inst in design.instances.values():
            model = self.models[inst.master]
            if model.kind in ('flop', 'latch'):
                if inst.name in self.forced:
                    continue
                constant, pins = self.cofactor(model.next_state, self.known(inst, model.next_state.names))
                pins = set(pins) | set(model.clock.names) | set(self.async_pins(inst, model))
            elif model.kind == 'gate':
                pins = model.inputs
            elif model.kind == 'macro':
                pins = set(model.checked_pins) | set(model.clock_pins)
            else:
                continue
            observed.update(inst.pins[p] for p in pins if p in inst.pins)
        for port, direction in design.ports.items():
            if direction != 'input':
                observed.add(design.port_net[port])
        for name in reversed(self.order):
            inst = design.instances[name]
            model = self.models[inst.master]
            if model.kind != 'logic':
                continue
            known = self.known(inst, model.inputs)
            for out, expr in model.functions.items():
                if inst.pins.get(out) in observed:
                    constant, support = self.cofactor(expr, {k: v for k, v in known.items() if k in expr.names})
                    observed.update(inst.pins[p] for p in support if p in inst.pins)
        return observed

    def clocked_resets(self, inst, model):
        """Resets that clear every register behind a clock gate, found through the clock network."""
        design = self.design
        sinks = design.sinks
        common = None
        reached = 0
        stack = [inst.pins[p] for p in model.outputs if p in inst.pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in sinks.get(net, ()):
                if name is None:
                    continue
                other = design.instances[name]
                other_model = self.models[other.master]
                if other_model.kind in ('flop', 'latch'):
                    if pin in other_model.clock.names:
                        resets = self.owners.get(name, 0)
                        common = resets if common is None else common & resets
                        reached += 1
                elif other_model.kind == 'macro':
                    if pin in other_model.clock_pins:
                        resets = self.macro_resets[name]
                        common = resets if common is None else common & resets
                        reached += 1
                elif other_model.kind == 'gate':
                    if pin in other_model.clock_pins:
                        stack.extend(other.pins[p] for p in other_model.outputs if p in other.pins)
                elif other_model.kind == 'logic':
                    stack.extend(other.pins[p] for p in other_model.outputs if p in other.pins)
        return (common or 0), reached

    def edge_resets(self, net, limit=50000):
        """Reset ports that reach a clear or set net through logic and register data inputs, so at clock edges."""
        found = 0
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or self.value.get(net) is not None:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise CheckError(f'the clear or set net {net} reaches more than {limit} nets through logic and '
                                 'registers, too many to decide which resets it follows')
            found |= self.fold(self.mask.get(net, 0))
            name = self.drivers.get(net)
            if name is None:
                continue
            inst = self.design.instances[name]
            model = self.models[inst.master]
            if model.kind == 'logic':
                pins = set()
                known = self.known(inst, model.inputs)
                for out, expr in model.functions.items():
                    if inst.pins.get(out) == net:
                        pins |= set(self.cofactor(expr, {k: v for k, v in known.items() if k in expr.names})[1])
            elif model.kind in ('flop', 'latch'):
                if name in self.forced:
                    continue
                pins = set(self.cofactor(model.next_state, self.known(inst, model.next_state.names))[1])
                pins |= set(self.async_pins(inst, model))
            elif model.kind == 'macro':
                pins = {p for related in model.arcs.values() for p in related}
            else:
                pins = set(model.inputs)
            stack.extend(inst.pins[p] for p in pins if p in inst.pins)
        return found

    def clear_drivers(self, names):
        """Registers whose outputs reach the clear or set pins of the named registers through logic alone."""
        design = self.design
        drivers = set()
        seen = set()
        for name in names:
            inst = design.instances[name]
            stack = [inst.pins[p] for p in self.async_pins(inst, self.models[inst.master])]
            while stack:
                net = stack.pop()
                if net in seen or self.value.get(net) is not None:
                    continue
                seen.add(net)
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                other = design.instances[driver]
                model = self.models[other.master]
                if model.kind == 'logic':
                    known = self.known(other, model.inputs)
                    for out, expr in model.functions.items():
                        if other.pins.get(out) == net:
                            support = self.cofactor(expr, {k: v for k, v in known.items() if k in expr.names})[1]
                            stack.extend(other.pins[p] for p in support if p in other.pins)
                elif model.kind in ('flop', 'latch') and driver not in self.forced:
                    drivers.add(driver)
        return drivers

    def settle(self, driver, level):
        """Registers that the driver clears with its output at level, and the nets that follow their outputs.

        Their clear is not a timed path, so their outputs may change at any time while it is held.
        """
        design = self.design
        values = dict(self.value)
        taint = {}
        settling = set()

        def known(inst, names):
            return {n: values[inst.pins[n]] for n in names if n in inst.pins and values.get(inst.pins[n]) is not None}

        inst = design.instances[driver]
        model = self.models[inst.master]
        state = dict(zip(model.state, (level, 1 - level)))
        for out, expr in model.functions.items():
            if out in inst.pins:
                values[inst.pins[out]] = self.cofactor(expr, {n: state[n] for n in expr.names if n in state})[0]
        order = [n for n in self.order if n != driver]
        ordered = set(self.order)
        loops = [n for n in self.design.instances if n not in ordered]
        for rounds, names in enumerate([order] + [loops] * (len(loops) and 20)):
            for name in names:
                inst = design.instances[name]
                model = self.models[inst.master]
                if model.kind == 'logic':
                    inputs = known(inst, model.inputs)
                    for out, expr in model.functions.items():
                        net = inst.pins.get(out)
                        if net is None:
                            continue
                        constant, support = self.cofactor(expr, {k: v for k, v in inputs.items() if k in expr.names})
                        if constant is not None:
                            values[net] = constant
                            taint.pop(net, None)
                            continue
                        source = next((taint[inst.pins[p]] for p in support if inst.pins.get(p) in taint), None)
                        if source is not None:
                            taint[net] = source
                elif model.kind in ('flop', 'latch') and name not in self.forced:
                    active = False
                    for expr in (model.clear, model.preset):
                        if expr is not None and self.cofactor(expr, known(inst, expr.names))[0] == 1:
                            active = True
                    if active:
                        settling.add(name)
                        for out in model.outputs:
                            if out in inst.pins:
                                taint[inst.pins[out]] = name
                elif model.kind == 'macro':
                    for out, related in model.arcs.items():
                        net = inst.pins.get(out)
                        source = next((taint[inst.pins[p]] for p in related if inst.pins.get(p) in taint), None)
                        if net is not None and source is not None:
                            taint[net] = source
        return settling, taint, values

    def source_path(self, net, bit):
        """The register that brings a reset bit onto a net, and the cells passed on the way."""
        cells = []
        for _ in range(100000):
            step = self.via.get(net, {}).get(bit)
            if step is None:
                return None, cells
            name, pin, previous, depth = step
            if pin is None:
                return name, cells
            cells.append(f'{name}/{pin}')
            net = previous
        return None, cells


def group_of(name, pin=None):
    base = name.split('$')[0]
    while True:
        stripped = re.sub(r'\[\d+\]$', '', base)
        if stripped == base:
            break
        base = stripped
    if pin is not None:
        base += '/' + re.sub(r'\[\d+\]$', '', pin)
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--report', help='also write every violation and the summary to this file')
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        config = read_config(args.config)
        if not os.path.isfile(args.netlist):
            raise CheckError(f'missing netlist {args.netlist}')
        models = read_liberty(args.liberty)
        progress(f'read {len(models)} cells from {len(args.liberty)} Liberty file(s) in {time.time() - started:.1f} s')
        design = verilog.read(args.netlist, args.top)
        progress(f'read {len(design.instances)} instances of {design.top} in {time.time() - started:.1f} s')

        # Resolve every master and pin
        unknown = sorted({i.master for i in design.instances.values() if i.master not in models})
        if unknown:
            raise CheckError('no Liberty view for ' + ', '.join(unknown))
        sinks = {}
        for inst in design.instances.values():
            model = models[inst.master]
            for pin, net in inst.pins.items():
                if pin not in model.inputs and pin not in model.outputs:
                    raise CheckError(f'{inst.name}: {inst.master} has no pin {pin}')
                if pin in model.inputs:
                    sinks.setdefault(net, []).append((inst.name, pin))
        for port, direction in design.ports.items():
            if direction != 'input':
                sinks.setdefault(design.port_net[port], []).append((None, port))
        design.sinks = sinks

        analysis = Analysis(design, models, config)

        # Give each macro the resets of the logic that owns it
        macros = sorted(n for n, i in design.instances.items() if models[i.master].kind == 'macro')
        used = set()
        for name in macros:
            owners = [(p, ports, w) for p, ports, w in config.macros if pattern_match(p, name)]
            if len(owners) != 1:
                raise CheckError(f'macro {name} ({design.instances[name].master}) matches '
                                 f'{len(owners)} macro records of {config.path}, needs exactly one')
            pattern, ports, where = owners[0]
            used.add(where)
            analysis.macro_resets[name] = sum(1 << config.ports.index(p) for p in ports)
        for pattern, ports, where in config.macros:
            if where not in used:
                raise CheckError(f'{where}: macro pattern {pattern} matches no macro')

        # Every pin that the check reads must be connected
        for inst in design.instances.values():
            model = models[inst.master]
            if model.kind in ('flop', 'latch'):
                needed = set(model.next_state.names) | set(model.clock.names)
                for expr in (model.clear, model.preset):
                    if expr is not None:
                        needed |= set(expr.names)
            elif model.kind == 'gate':
                needed = set(model.clock_pins) | set(model.enable_pins)
            elif model.kind == 'macro':
                needed = set(model.checked_pins) | set(model.clock_pins)
            else:
                continue
            for pin in sorted(needed):
                if inst.pins.get(pin) is None:
                    raise CheckError(f'{inst.name}/{pin} ({inst.master}) is not connected')

        analysis.run()

        # A clear or set pin on an undriven net could be anything
        inputs = {design.port_net[p] for p, d in design.ports.items() if d == 'input'}
        undriven = set()
        for inst in design.instances.values():
            model = models[inst.master]
            if model.kind not in ('flop', 'latch'):
                continue
            for expr in (model.clear, model.preset):
                if expr is None:
                    continue
                for pin in expr.names:
                    net = inst.pins[pin]
                    if net not in (verilog.CONST0, verilog.CONST1) and net not in analysis.drivers \
                            and net not in inputs:
                        undriven.add(f'{inst.name}/{pin}')
        if undriven:
            names = sorted(undriven, key=natural_key)
            raise CheckError(f'{len(names)} clear or set pin(s) on undriven nets, which the check cannot classify: '
                             + ', '.join(names[:10]) + (' ...' if len(names) > 10 else ''))
        progress(f'propagated reset sets over {len(analysis.order)} instances in {time.time() - started:.1f} s'
                 + (f', {analysis.loop_cells} of them settled in loops' if analysis.loop_cells else ''))

        # Count the registers of each reset set
        by_set = {}
        for name, resets in analysis.resets.items():
            if name not in analysis.forced:
                by_set[resets] = by_set.get(resets, 0) + 1
        for resets in sorted(by_set, key=lambda r: (bin(r).count('1'), r)):
            progress(f'registers cleared by {analysis.names(resets)}: {by_set[resets]}')
        progress(f'registers held constant: {len(analysis.forced)}')

        # A register whose clear or set follows a reset only through registers is cleared at clock edges, a few
        # edges after the port. It takes those resets as its own, so a torn capture in it is cleared with it.
        analysis.owners = dict(analysis.resets)
        clocked = {}
        memo = {}
        for name, resets in analysis.resets.items():
            inst = design.instances[name]
            model = models[inst.master]
            if resets or name in analysis.forced:
                continue
            owner = 0
            for pin in analysis.async_pins(inst, model):
                net = inst.pins[pin]
                if net not in memo:
                    memo[net] = analysis.edge_resets(net)
                owner |= memo[net]
            if owner:
                analysis.owners[name] = owner
                clocked[owner] = clocked.get(owner, 0) + 1
        for resets in sorted(clocked, key=lambda r: (bin(r).count('1'), r)):
            progress(f'registers cleared at clock edges by {analysis.names(resets)}: {clocked[resets]}')

        # Registers without a reset take the resets of the logic that qualifies their contents
        for pattern, ports, where in config.storage:
            matched = [n for n, i in design.instances.items()
                       if pattern_match(pattern, n) and models[i.master].kind in ('flop', 'latch')
                       and n not in analysis.forced and not analysis.owners[n]]
            if not matched:
                raise CheckError(f'{where}: storage pattern {pattern} matches no flop or latch without a reset')
            resets = sum(1 << config.ports.index(p) for p in ports)
            for name in matched:
                analysis.owners[name] = resets
            progress(f'storage {pattern}: {len(matched)} registers without a reset owned by {analysis.names(resets)}')

        # Synchroniser inputs are meant to sample asynchronous data
        synchronisers = set()
        for pattern, where in config.synchronisers:
            matched = [n for n, i in design.instances.items()
                       if pattern_match(pattern, n) and models[i.master].kind == 'flop']
            if not matched:
                raise CheckError(f'{where}: synchroniser pattern {pattern} matches no flop')
            synchronisers.update(matched)

        # Crossings that the block's specification accepts, each with its reason
        accepted = []
        for pattern, ports, reason, where in config.accepted:
            matched = {n for n in design.instances if pattern_match(pattern, n)}
            if not matched:
                raise CheckError(f'{where}: accept pattern {pattern} matches no instance')
            accepted.append((pattern, matched, sum(1 << config.ports.index(p) for p in ports), reason, where))
        accepted_pins = {where: 0 for _, _, _, _, where in accepted}

        # Check every sink pin against the resets of its own register
        observed = analysis.observed_nets()
        violations = []
        direct = []
        exempt = []
        checked = 0
        unobserved = 0
        ungated = []
        for name in sorted(design.instances, key=natural_key):
            inst = design.instances[name]
            model = models[inst.master]
            if model.kind in ('flop', 'latch'):
                if name in analysis.forced:
                    continue
                if not any(inst.pins.get(p) in observed for p in model.outputs):
                    unobserved += 1
                    continue
                owner = analysis.owners[name]
                constant, pins = analysis.cofactor(model.next_state, analysis.known(inst, model.next_state.names))
            elif model.kind == 'gate':
                owner, reached = analysis.clocked_resets(inst, model)
                if not reached:
                    ungated.append(name)
                pins = [p for p in model.enable_pins if p in inst.pins]
            elif model.kind == 'macro':
                owner = analysis.macro_resets[name]
                pins = model.checked_pins
            else:
                continue
            for pin in pins:
                net = inst.pins[pin]
                mask = analysis.mask.get(net, 0)
                checked += 1
                bad = mask & analysis.low & ~owner
                if bad:
                    if name in synchronisers:
                        exempt.append((name, pin, owner, bad))
                        continue
                    waiver = next((a for a in accepted if name in a[1] and not bad & ~a[2]), None)
                    if waiver is not None:
                        accepted_pins[waiver[4]] += 1
                        continue
                    violations.append((name, pin, owner, bad, net))
                    continue
                sampled = (mask >> analysis.count) & analysis.low & ~owner
                if sampled:
                    direct.append((name, pin, owner, sampled))
        progress(f'checked {checked} sink pins in {time.time() - started:.1f} s, {unobserved} registers skipped '
                 'because no output reaches a register, gate, macro or output port')
        for name in ungated:
            progress(f'note: clock gate {name} reaches no register, so its enable is checked against no reset')
        for name, pin, owner, sampled in direct:
            progress(f'note: {name}/{pin} on {analysis.names(owner)} samples reset port(s) '
                     f'{analysis.names(sampled)} directly as data')
        for name, pin, owner, bad in exempt:
            progress(f'note: synchroniser input {name}/{pin} on {analysis.names(owner)} samples a register '
                     f'cleared by {analysis.names(bad)}')

        # While a reset that is asserted at clock edges is held, the registers that it clears settle through clear
        # arcs that the timer does not time. Every other register and SRAM input must then be held off them by a
        # timed qualifier, such as the reset itself.
        clocked_names = [n for n, r in analysis.resets.items() if not r and n not in analysis.forced
                         and analysis.owners.get(n)]
        settles = []
        for driver in sorted(analysis.clear_drivers(clocked_names), key=natural_key):
            for level in (0, 1):
                settling, taint, values = analysis.settle(driver, level)
                settling &= set(clocked_names)
                if not settling:
                    continue
                domain = 0
                for name in settling:
                    domain |= analysis.owners[name]
                count = 0
                for name in sorted(design.instances, key=natural_key):
                    inst = design.instances[name]
                    model = models[inst.master]
                    if name in settling or name in synchronisers or name == driver:
                        continue
                    if model.kind in ('flop', 'latch'):
                        if name in analysis.forced or not domain & ~analysis.owners.get(name, 0):
                            continue
                        known = {n: values[inst.pins[n]] for n in model.next_state.names
                                 if n in inst.pins and values.get(inst.pins[n]) is not None}
                        pins = analysis.cofactor(model.next_state, known)[1]
                    elif model.kind == 'macro':
                        if not domain & ~analysis.macro_resets[name]:
                            continue
                        pins = model.checked_pins
                    elif model.kind == 'gate':
                        pins = model.enable_pins
                    else:
                        continue
                    lacking = domain & ~(analysis.macro_resets[name] if model.kind == 'macro'
                                         else analysis.owners.get(name, 0))
                    waiver = next((a for a in accepted if name in a[1] and not lacking & ~a[2]), None)
                    for pin in pins:
                        source = taint.get(inst.pins.get(pin))
                        if source is None:
                            continue
                        if waiver is not None:
                            accepted_pins[waiver[4]] += 1
                            continue
                        settles.append((name, pin, driver, source))
                        count += 1
                progress(f'clear held by {driver} at {level}: {len(settling)} registers on {analysis.names(domain)} '
                         f'settle, {count} other input(s) follow them')
        for pattern, matched, ports, reason, where in accepted:
            say(f'accepted: {accepted_pins[where]} sink pin(s) of {pattern} reached by {analysis.names(ports)}, '
                f'because {reason} ({where})')
            if not accepted_pins[where]:
                raise CheckError(f'{where}: accept record for {pattern} accepts no sink pin, so it must go')
        for name, pin, driver, source in settles:
            say(f'VIOLATION {name}/{pin} follows {source}, whose clear from {driver} is not timed, with no timed '
                'qualifier while that reset is held')

        # Report each violation with one source and the summary by sink group
        groups = {}
        for name, pin, owner, bad, net in violations:
            kind = models[design.instances[name].master].kind
            group = group_of(name) if kind in ('flop', 'latch') else group_of(name, pin)
            groups.setdefault(group, [0, 0])
            groups[group][0] += 1
            groups[group][1] |= bad
            reasons = []
            for bit in range(analysis.count):
                if not bad >> bit & 1:
                    continue
                source, cells = analysis.source_path(net, bit)
                if source is None:
                    raise CheckError(f'lost the source of {analysis.ports[bit]} at {name}/{pin}')
                path = ' -> '.join([source] + list(reversed(cells)) + [f'{name}/{pin}'])
                reasons.append(f'{analysis.ports[bit]} from {source} on {analysis.names(analysis.resets[source])} '
                               f'via {path}')
            say(f'VIOLATION {name}/{pin} on {analysis.names(owner)}: ' + '; '.join(reasons))
        say(f'summary: {len(violations)} violating sink pin(s) in {len(groups)} sink group(s), {len(settles)} input(s) '
            f'without a qualifier, {checked} sink pins checked, {len(exempt)} synchroniser input(s) exempt, {sum(accepted_pins.values())} accepted, '
            f'{len(direct)} pin(s) sampling a reset port')
        for group in sorted(groups, key=lambda g: (-groups[g][0], natural_key(g))):
            count, resets = groups[group]
            say(f'group {count:6d} {group} {analysis.names(resets)}')
        progress(f'finished in {time.time() - started:.1f} s')
        if args.report:
            with open(args.report, 'w', encoding='utf-8') as handle:
                handle.write(''.join(line + '\n' for line in lines))
    except (CheckError, OSError, RecursionError) as error:
        print(f'reset_domain: ERROR {error}', flush=True)
        print('RESET DOMAIN ERROR')
        return 2

    if violations or settles:
        print(f'RESET DOMAIN FAIL: {len(violations)} violating sink pin(s), {len(settles)} input(s) without a '
              'qualifier')
        return 1
    print('RESET DOMAIN PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
