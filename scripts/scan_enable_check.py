#!/usr/bin/env python3
# Premise of the scan_shift hold exception on the scan flops' D pins
#
# The top's scan_shift constraints take the hold check off the D pin of
# every scan flop (SDFH*), because in shift the flop loads SI. This check
# proves that on a netlist and the kit's Liberty:
#   1. every scan flop's SE net leads back to the input port scan_en through
#      non-inverting buffers alone (cells whose only output is the function
#      of their only input), so case analysis 1 on scan_en holds SE at 1;
#   2. with SE at 1, the flop's next state does not depend on D (from the
#      Liberty's ff group);
#   3. each conditional hold check of pin D in the Liberty holds only with
#      SE at 0; the cell's default check, without a condition, is the one
#      that the timer keeps under case analysis and the exception removes.
# Prints SCAN ENABLE PASS or SCAN ENABLE FAIL with the reason, and exits 1
# on a failure or on anything it cannot read.

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402

liberty_cells.KEPT['timing'] = liberty_cells.KEPT['timing'] | {'when'}

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + NAME + r')\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(' + NAME + r'(?:\s*\[\d+\])?)?\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def fail(message):
    print(f'scan_enable_check: {message}')
    print(f'SCAN ENABLE FAIL ({message})')
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return re.sub(r'\s+', '', text)


def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^\s*module\s+' + re.escape(module) + r'\b(.*?)^\s*endmodule', text, re.S | re.M)
    if not match:
        fail(f'no module {module} in {path}')
    body = match.group(1)
    # Plain aliases (assign a = b;) count as wires; any other assign stops
    aliases = {}
    for statement in re.finditer(r'^\s*assign\b([^;]*);', body, re.M):
        alias = re.fullmatch(r'\s*(' + NAME + r'(?:\s*\[\d+\])?)\s*=\s*(' + NAME + r'(?:\s*\[\d+\])?)\s*',
                             statement.group(1))
        if not alias:
            fail(f'{path}: cannot read "assign{statement.group(1)};"')
        aliases[net_name(alias.group(1))] = net_name(alias.group(2))
    inputs = set()
    for declaration in re.finditer(r'^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]*);', body, re.M):
        inputs.update(name.strip() for name in declaration.group(1).split(','))
    instances = []
    for found in INSTANCE.finditer(body):
        cell, name, pins = found.groups()
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net_name(net)
        instances.append((cell, name, connections))
    if not instances:
        fail(f'no instance read in module {module} of {path}')
    return inputs, instances, aliases


def parse_function(text, cell):
    # Liberty Boolean expression to a Python function of a dict of pin values
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        fail(f'{cell}: cannot read the function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            inner = primary()
            return lambda values: not inner(values)
        if token == '(':
            inner = disjunction()
            if take() != ')':
                fail(f'{cell}: unbalanced function "{text}"')
            result = inner
        elif token in ('0', '1'):
            result = (lambda constant: lambda values: constant)(token == '1')
        elif token and re.fullmatch(r'[A-Za-z_]\w*', token):
            result = (lambda pin: lambda values: values[pin])(token)
        else:
            fail(f'{cell}: cannot read the function "{text}"')
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() == '*' or (peek() is not None and peek() not in ('+', '^', ')')):
            if peek() == '*':
                take()
            terms.append(primary())
        return lambda values: all(term(values) for term in terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return lambda values: sum(bool(term(values)) for term in terms) % 2 == 1

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return lambda values: any(term(values) for term in terms)

    function = disjunction()
    if position != len(tokens):
        fail(f'{cell}: cannot read the function "{text}"')
    return function, set(token for token in tokens if re.fullmatch(r'[A-Za-z_]\w*', token))


def check_scan_cell(cell):
    # Next state independent of D with SE at 1, and every hold check of D under !SE
    ff = [group for group in cell.children if group.kind == 'ff']
    if len(ff) != 1 or 'next_state' not in ff[0].attributes:
        fail(f'{cell.name}: no single ff group with a next state')
    function, pins = parse_function(ff[0].attributes['next_state'], cell.name)
    if not {'D', 'SE', 'SI'} <= pins:
        fail(f'{cell.name}: next state "{ff[0].attributes["next_state"]}" does not name D, SE and SI')
    others = sorted(pins - {'D', 'SE'})
    for values in itertools.product([False, True], repeat=len(others)):
        setting = dict(zip(others, values), SE=True)
        if function(dict(setting, D=False)) != function(dict(setting, D=True)):
            fail(f'{cell.name}: next state depends on D with SE at 1')
    data = [group for group in cell.children if group.kind == 'pin' and group.name == 'D']
    if len(data) != 1:
        fail(f'{cell.name}: no single pin D')
    holds = 0
    conditioned = 0
    for timing in data[0].children:
        if timing.kind != 'timing' or not timing.attributes.get('timing_type', '').startswith('hold'):
            continue
        holds += 1
        when = timing.attributes.get('when')
        if when is None:
            # The default check, which the timer keeps under case analysis
            continue
        conditioned += 1
        condition, _ = parse_function(when, cell.name)
        names = sorted(set(re.findall(r'[A-Za-z_]\w*', when)) - {'SE'})
        for values in itertools.product([False, True], repeat=len(names)):
            if condition(dict(zip(names, values), SE=True)):
                fail(f'{cell.name}: a hold check of D holds with SE at 1 ("{when}")')
    if conditioned == 0:
        fail(f'{cell.name}: pin D has no conditional hold check')
    return holds - conditioned


def buffer_pins(cell):
    # (input, output) of a non-inverting buffer, else None
    pins = [group for group in cell.children if group.kind == 'pin']
    inputs = [pin for pin in pins if pin.attributes.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if re.sub(r'[\s()]', '', outputs[0].attributes.get('function', '')) != inputs[0].name:
        return None
    return inputs[0].name, outputs[0].name


def main():
    parser = argparse.ArgumentParser(description='Premise of the scan_shift hold exception on scan flops\' D pins')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--module', default='dqrx_top')
    parser.add_argument('--port', default='scan_en')
    parser.add_argument('--scan-cells', default='SDFH', help='name prefix of the scan flops')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        if not os.path.isfile(path):
            fail(f'no Liberty file {path}')
        cells.update(liberty_cells.read_liberty(path))
    inputs, instances, aliases = read_netlist(args.netlist, args.module)
    if args.port not in inputs:
        fail(f'{args.port} is not an input port of {args.module}')

    # The output pins on each net, from the Liberty directions
    drivers = {}
    for cell, name, connections in instances:
        if cell not in cells:
            continue
        directions = {group.name: group.attributes.get('direction')
                      for group in cells[cell].children if group.kind == 'pin'}
        for pin, net in connections.items():
            if directions.get(pin) in ('output', 'inout'):
                drivers.setdefault(net, []).append((cell, name, pin, connections))

    flops = [(cell, name, connections) for cell, name, connections in instances
             if cell.startswith(args.scan_cells)]
    if not flops:
        fail(f'no {args.scan_cells}* flop in {args.module}')
    defaults = 0
    for cell in sorted(set(cell for cell, _, _ in flops)):
        if cell not in cells:
            fail(f'no Liberty for {cell}')
        defaults += check_scan_cell(cells[cell])

    checked = {}
    buffers = set()
    for cell, name, connections in flops:
        net = connections.get('SE')
        if net is None:
            fail(f'{name} ({cell}) has no SE net')
        path = []
        while net != args.port and net not in checked:
            if net in aliases:
                if net in drivers:
                    fail(f'{name}: SE net {net} has a driver and an assign')
                path.append(net)
                net = aliases[net]
                continue
            found = drivers.get(net, [])
            if len(found) != 1:
                fail(f'{name}: SE net {net} has {len(found)} drivers, not one buffer')
            driver_cell, driver, pin, driver_connections = found[0]
            pins = buffer_pins(cells[driver_cell])
            if pins is None or pins[1] != pin:
                fail(f'{name}: SE net {net} is driven by {driver} ({driver_cell}), not a non-inverting buffer')
            path.append(net)
            buffers.add(driver)
            net = driver_connections.get(pins[0])
            if net is None:
                fail(f'{driver} ({driver_cell}) has no input net')
            if len(path) > 1000:
                fail(f'{name}: SE net does not reach {args.port} within 1000 buffers')
        for visited in path:
            checked[visited] = True
    cell_types = ', '.join(sorted(set(cell for cell, _, _ in flops)))
    print(f'scan_enable_check: {len(flops)} scan flops ({cell_types}) take SE from {args.port} '
          f'through {len(buffers)} buffers; with SE at 1 none captures D, every conditional hold check of D is '
          f'under !SE, and {defaults} default checks without a condition remain for the exception')
    print(f'SCAN ENABLE PASS ({args.module}, {len(flops)} flops, {len(buffers)} buffers)')


if __name__ == '__main__':
    main()
