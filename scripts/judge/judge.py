#!/usr/bin/env python3
# Independent chain judge

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'lib'))

from scancheck import liberty, netlist, scandef, setup as setup_file  # noqa: E402
from scancheck.design import Design, TraceBreak, trace_chain  # noqa: E402
from scancheck.errors import CheckError  # noqa: E402
from scancheck.setup import pattern_match  # noqa: E402


def progress(message):
    print(f'judge: {message}', flush=True)


def read_approved(path, eligible):
    approved = {}
    with open(path, encoding='utf-8') as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise CheckError(f'{path}:{number}: an approved omission needs a reason')
            if fields[0] not in eligible:
                raise CheckError(f'{path}:{number}: {fields[0]} is not an eligible scan flop')
            approved[fields[0]] = fields[1]
    return approved


def read_dont_touch(path, instances):
    """Names of the instances that carry the dont-touch flag, as the database lists them."""
    flagged = set()
    with open(path, encoding='utf-8') as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            name = scandef.plain_name(name)
            if name not in instances:
                raise CheckError(f'{path}:{number}: dont-touch instance {name} is not in the netlist')
            flagged.add(name)
    return flagged


def scan_enable_source(design, inst, pin):
    """Walk back from a pin through buffers to the driving pin; return (driver, parity)."""
    net = design.net(inst, pin)
    parity = 0
    for _ in range(256):
        if net is None:
            return None, parity
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, parity
        driver, driver_pin = drivers[0]
        if driver is None:
            return ('port', driver_pin), parity
        role = design.role(driver)
        if role.kind == 'buffer':
            parity ^= int(role.invert)
            net = design.net(driver, role.input_pin)
            continue
        return (driver, driver_pin), parity
    return None, parity


def expected_steps(chain):
    """The SCANDEF chain as (kind, inst, in pin, out pin) in shift order, ending at the scan-out port."""
    steps = []
    for number, segment in enumerate(chain.segments):
        if number > 0:
            steps.append(('latch', segment.start[0], chain.segments[number - 1].stop[1], segment.start[1]))
        for element in segment.elements:
            steps.append(('flop', element.inst, element.in_pin, element.out_pin))
    steps.append(('port', None, chain.scan_out[1], None))
    return steps


def step_text(step):
    kind, inst, in_pin, out_pin = step
    if kind == 'port':
        return f'port {in_pin}'
    return f'{kind} {inst} {in_pin}->{out_pin}'


def main():
    parser = argparse.ArgumentParser(description='Judge scan chains in a netlist against a SCANDEF.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--setup', required=True)
    parser.add_argument('--scandef', help='compare the traced chains with this SCANDEF')
    parser.add_argument('--dont-touch-list', required=True,
                        help='instances that carry the dont-touch flag in the judged database, one a line')
    parser.add_argument('--approved', help='file of approved omissions: instance and reason per line')
    parser.add_argument('--top')
    args = parser.parse_args()

    problems = []

    def problem(message):
        problems.append(message)
        print(f'judge: FAIL {message}', flush=True)

    try:
        progress(f'reading {len(args.liberty)} Liberty file(s)')
        library = liberty.Library()
        for path in args.liberty:
            library.read(path)
        progress(f'reading netlist {args.netlist}')
        design = Design(netlist.read(args.netlist, args.top), library)
        setup = setup_file.read(args.setup)
        scan_ins, scan_outs = setup.scan_ports(design.netlist.ports)
        progress(f'{len(design.netlist.instances)} instances, {setup.chains} chains expected')
        for net in design.multi_driven:
            problem(f'net {net} has several drivers: {design.driver_names(net)}')

        # Count eligible flops
        scan_cells = sorted(name for name, inst in design.netlist.instances.items()
                            if design.roles.get(inst.master) and design.roles.get(inst.master).kind == 'scan_flop')
        flagged = read_dont_touch(args.dont_touch_list, design.netlist.instances)
        dont_touch = {n for n in scan_cells if n in flagged}
        registers = {n for n in design.netlist.instances if setup.is_register(n)}
        for pattern in setup.registers:
            if not any(pattern_match(pattern, n) for n in design.netlist.instances):
                raise CheckError(f'{args.setup}: register pattern {pattern} matches no instance')
        eligible = [n for n in scan_cells if n not in dont_touch and n not in registers]
        progress(f'{len(flagged)} dont-touch instances in the database')
        progress(f'{len(scan_cells)} scan flops: {len(dont_touch)} dont-touch, '
                 f'{len(registers & set(scan_cells))} in the register, {len(eligible)} eligible')
        approved = read_approved(args.approved, set(eligible)) if args.approved else {}

        # Locate the scan-enable source
        enable_pattern, enable_pin = setup.scan_enable
        enable_insts = [n for n in design.netlist.instances
                        if pattern_match(enable_pattern, n) and setup.is_register(n)]
        if len(enable_insts) != 1:
            raise CheckError(f'{args.setup}: scan_enable pattern {enable_pattern} matches '
                             f'{len(enable_insts)} register instances, needs exactly one')
        enable_inst = enable_insts[0]
        shift_q = None
        for pattern, value in setup.shift_values:
            if pattern_match(pattern, enable_inst):
                shift_q = value
        if shift_q is None:
            raise CheckError(f'{args.setup}: no shift_value for the scan-enable flop {enable_inst}')
        enable_role = design.role(enable_inst)
        enable_value = shift_q ^ int(enable_role.out_invert.get(enable_pin, False))

        # Trace every chain
        traced = {}
        for port in scan_ins:
            try:
                steps = trace_chain(design, port, set(scan_outs))
            except TraceBreak as broken:
                problem(f'chain from {port} breaks after {len(broken.steps)} elements: {broken}')
                continue
            traced[port] = steps
            flops = sum(1 for s in steps if s.kind == 'flop')
            progress(f'traced {port} -> {steps[-1].in_pin}: {flops} flops, '
                     f'{sum(1 for s in steps if s.kind == "latch")} latches, inversion {steps[-1].parity}')
        ends = [steps[-1].in_pin for steps in traced.values()]
        for port in scan_outs:
            if ends.count(port) > 1:
                problem(f'scan-out port {port} ends {ends.count(port)} chains')

        # Check scan enable at every chained flop
        chained = {}
        for port, steps in traced.items():
            for step in steps:
                if step.kind != 'flop':
                    continue
                if step.inst in chained:
                    problem(f'{step.inst} sits on two chains ({chained[step.inst]} and {port})')
                chained[step.inst] = port
                role = design.role(step.inst)
                source, parity = scan_enable_source(design, step.inst, role.enable_pin)
                if source != (enable_inst, enable_pin):
                    where = 'nothing' if source is None else '/'.join(x for x in source if x)
                    problem(f'{step.inst}/{role.enable_pin} is driven from {where}, '
                            f'not from {enable_inst}/{enable_pin}')
                elif enable_value ^ parity != 1:
                    problem(f'{step.inst}/{role.enable_pin} is 0 in shift mode (inverted scan enable)')

        # Check omissions and foreign flops
        for name in sorted(chained):
            if name in dont_touch:
                problem(f'dont-touch flop {name} is stitched')
            elif name in registers:
                problem(f'test-control register flop {name} is stitched')
        omitted = [n for n in eligible if n not in chained]
        unapproved = [n for n in omitted if n not in approved]
        for name in omitted:
            if name in approved:
                progress(f'approved omission {name}: {approved[name]}')
        for name in unapproved:
            problem(f'eligible flop {name} is in no chain')
        for name in sorted(approved):
            if name in chained:
                progress(f'note: {name} is listed as omitted but is stitched')

        # Check balance against our own count
        total = len(eligible) - sum(1 for n in approved if n not in chained)
        if len(traced) != setup.chains:
            problem(f'{len(traced)} chains traced, setup asks for {setup.chains}')
        lengths = {port: sum(1 for s in steps if s.kind == 'flop') for port, steps in traced.items()}
        if total > 0 and lengths:
            bound = math.ceil(total / setup.chains) + 1
            longest = max(lengths.values())
            progress(f'balance: F = {total}, N = {setup.chains}, longest {longest}, '
                     f'shortest {min(lengths.values())}, bound {bound}')
            if longest > bound:
                problem(f'longest chain has {longest} flops, more than ceil(F/N) + 1 = {bound}')

        # Compare with the SCANDEF
        if args.scandef:
            chains = scandef.read_chains(args.scandef)
            progress(f'comparing {len(chains)} SCANDEF chains')
            if len(chains) != setup.chains:
                problem(f'SCANDEF has {len(chains)} chains, setup asks for {setup.chains}')
            seen_ports = set()
            for chain in chains:
                port = chain.scan_in[1]
                if port not in scan_ins:
                    problem(f'SCANDEF chain {chain.index} starts at {port}, which is no scan-in port')
                    continue
                if port in seen_ports:
                    problem(f'SCANDEF has two chains from {port}')
                seen_ports.add(port)
                if port not in traced:
                    continue
                expected = expected_steps(chain)
                actual = [(s.kind, s.inst, s.in_pin, s.out_pin) for s in traced[port]]
                for position, (want, have) in enumerate(zip(expected, actual)):
                    if want != have:
                        problem(f'chain {chain.index} element {position}: SCANDEF has {step_text(want)}, '
                                f'netlist has {step_text(have)}')
                        break
                else:
                    if len(expected) != len(actual):
                        problem(f'chain {chain.index}: SCANDEF lists {len(expected)} steps, '
                                f'netlist traces {len(actual)}')
            for port in scan_ins:
                if port not in seen_ports:
                    problem(f'SCANDEF has no chain from {port}')

        # Print the chain table
        print(f'{"scan in":<16} {"scan out":<16} {"flops":>6} {"latches":>7} {"inverted":>8}')
        for port, steps in traced.items():
            print(f'{port:<16} {steps[-1].in_pin:<16} {lengths[port]:>6} '
                  f'{sum(1 for s in steps if s.kind == "latch"):>7} {steps[-1].parity:>8}')
    except (CheckError, OSError) as error:
        print(f'judge: ERROR {error}', flush=True)
        print('JUDGE ERROR')
        return 2

    if problems:
        print(f'JUDGE FAIL: {len(problems)} problem(s)')
        return 1
    print('JUDGE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
