#!/usr/bin/env python3
# Timing-aware cell models from Liberty

import argparse
import gzip
import json
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*\\?\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
KEPT = {
    'cell': {'clock_gating_integrated_cell'},
    'pin': {'direction', 'function', 'clock_gate_clock_pin', 'clock_gate_enable_pin',
            'clock_gate_test_pin', 'clock_gate_out_pin', 'three_state'},
    'timing': {'related_pin', 'timing_sense', 'timing_type'},
    'ff': {'clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2'},
    'latch': {'enable', 'data_in', 'clear', 'preset'},
}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    root = Group('file', path)
    stack = [root]
    with opener(path, 'rt') as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2).strip().strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            stripped = line.strip()
            # A statetable ends on its last row.
            if stripped.endswith('}') and stripped.count('}') == 1 and '{' not in stripped:
                stack.pop()
                if not stack:
                    raise SystemExit(f'liberty cells: unbalanced braces in {path}')
                continue
            if '{' in stripped or '}' in stripped:
                raise SystemExit(f'liberty cells: cannot read this line of {path}: {stripped}')
            match = ATTRIBUTE.match(line)
            if match and match.group(1) in KEPT.get(stack[-1].kind, ()):
                stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
    if len(stack) != 1:
        raise SystemExit(f'liberty cells: {path} ends inside a group')
    cells = {}
    for library in root.children:
        for cell in library.children:
            if cell.kind == 'cell':
                cells[cell.name] = cell
    return cells


def expression(text, cell):
    if re.search(r"'|[\w)]\s+[\w(!]", text):
        raise SystemExit(f'liberty cells: {cell}: unsupported function syntax "{text}"')
    if text in ('0', '1'):
        return "1'b" + text
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def edge_of(clock, cell):
    clock = clock.strip()
    if re.fullmatch(r'\w+', clock):
        return 'posedge', clock
    match = re.fullmatch(r'!\s*(\w+)', clock)
    if match:
        return 'negedge', match.group(1)
    raise SystemExit(f'liberty cells: {cell}: unsupported clock "{clock}"')


# Each cell gets its logic and one module path per timing arc, whose rise and
# fall delays are parameters (FROM_TO_RISE, FROM_TO_FALL) set per instance
# from the SDF. The arcs file gives each path's unateness, which the SDF
# conversion needs to fold wire delays into the cell delays.
def model(cell):
    pins = [group for group in cell.children
            if group.kind == 'pin' and group.attributes.get('direction') != 'internal']
    inputs = [pin.name for pin in pins if pin.attributes.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
    if any(pin.attributes.get('direction') not in ('input', 'output') for pin in pins):
        raise SystemExit(f'liberty cells: {cell.name}: a pin is neither input nor output')
    if not outputs:
        ports = ', '.join(inputs)
        body = [f'  input {name};' for name in inputs]
        return [f'module {cell.name} ({ports});'] + body + ['endmodule', ''], []

    lines = [f'module {cell.name} ({", ".join([pin.name for pin in outputs] + inputs)});']
    lines += [f'  input {name};' for name in inputs]
    lines += [f'  output {pin.name};' for pin in outputs]

    # Logic
    gating = cell.attributes.get('clock_gating_integrated_cell')
    storage = [group for group in cell.children if group.kind in ('ff', 'latch')]
    if gating:
        if gating != 'latch_posedge_precontrol':
            raise SystemExit(f'liberty cells: {cell.name}: unsupported clock gate {gating}')
        role = {}
        for pin in pins:
            for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
                if pin.attributes.get(key) == 'true':
                    role[key] = pin.name
        if len(role) != 4:
            raise SystemExit(f'liberty cells: {cell.name}: clock gate pins not all named')
        clock = role['clock_gate_clock_pin']
        # The latch is open while the clock is low.
        lines += ['  reg enable;',
                  f'  always @({clock} or {role["clock_gate_enable_pin"]} or {role["clock_gate_test_pin"]})',
                  f'    if (!{clock})',
                  f'      enable = {role["clock_gate_enable_pin"]} | {role["clock_gate_test_pin"]};',
                  f'  assign {role["clock_gate_out_pin"]} = {clock} & enable;']
    else:
        for group in storage:
            state, inverse = [name.strip() for name in group.name.split(',')]
            lines += [f'  reg {state};', f'  wire {inverse} = ~{state};']
            attributes = group.attributes
            resets = []
            if 'clear' in attributes:
                lines.append(f'  wire clear_{state} = {expression(attributes["clear"], cell.name)};')
                resets.append(('clear', f'clear_{state}'))
            if 'preset' in attributes:
                lines.append(f'  wire preset_{state} = {expression(attributes["preset"], cell.name)};')
                resets.append(('preset', f'preset_{state}'))
            both = {'L': "1'b0", 'H': "1'b1", 'X': "1'bx"}.get(attributes.get('clear_preset_var1', 'X'), "1'bx")
            if group.kind == 'ff':
                edge, clock = edge_of(attributes['clocked_on'], cell.name)
                events = [f'{edge} {clock}'] + [f'posedge {wire}' for _, wire in resets]
                lines.append(f'  always @({" or ".join(events)})')
                data = expression(attributes['next_state'], cell.name)
                assign = '<='
            else:
                enable = expression(attributes['enable'], cell.name)
                lines.append('  always @*')
                data = expression(attributes['data_in'], cell.name)
                assign = '='
            names = dict(resets)
            if 'clear' in names and 'preset' in names:
                lines.append(f'    if ({names["clear"]} && {names["preset"]}) {state} {assign} {both};')
                lines.append(f'    else if ({names["clear"]}) {state} {assign} 1\'b0;')
                lines.append(f'    else if ({names["preset"]}) {state} {assign} 1\'b1;')
                prefix = '    else '
            elif resets:
                kind, wire = resets[0]
                value = "1'b0" if kind == 'clear' else "1'b1"
                lines.append(f'    if ({wire}) {state} {assign} {value};')
                prefix = '    else '
            else:
                prefix = '    '
            if group.kind == 'ff':
                lines.append(f'{prefix}{state} {assign} {data};')
            else:
                lines.append(f'{prefix}if ({enable}) {state} {assign} {data};')
        for pin in outputs:
            function = pin.attributes.get('function')
            if function is None:
                raise SystemExit(f'liberty cells: {cell.name}: output {pin.name} has no function')
            lines.append(f'  assign {pin.name} = {expression(function, cell.name)};')

    # Module paths, one per input and output, edge-sensitive from clocks
    arcs = {}
    for pin in outputs:
        for timing in (group for group in pin.children if group.kind == 'timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            if kind in ('combinational', 'combinational_rise', 'combinational_fall',
                        'preset', 'clear', 'three_state_enable', 'three_state_disable'):
                sense = timing.attributes.get('timing_sense', 'non_unate')
            elif kind in ('rising_edge', 'falling_edge'):
                sense = kind
            else:
                continue
            for related in timing.attributes['related_pin'].split():
                key = (related, pin.name)
                if key in arcs and arcs[key] != sense:
                    if arcs[key] in ('rising_edge', 'falling_edge') or sense in ('rising_edge', 'falling_edge'):
                        raise SystemExit(f'liberty cells: {cell.name}: mixed edge arcs {related} to {pin.name}')
                    sense = 'non_unate'
                arcs[key] = sense
    if arcs:
        for related, output in arcs:
            lines.append(f'  parameter real {related}_{output}_RISE = 0.0;')
            lines.append(f'  parameter real {related}_{output}_FALL = 0.0;')
        lines.append('  specify')
        for (related, output), sense in arcs.items():
            delays = f'({related}_{output}_RISE, {related}_{output}_FALL)'
            if sense == 'rising_edge':
                lines.append(f'    (posedge {related} => ({output} : {related})) = {delays};')
            elif sense == 'falling_edge':
                lines.append(f'    (negedge {related} => ({output} : {related})) = {delays};')
            else:
                lines.append(f'    ({related} => {output}) = {delays};')
        lines.append('  endspecify')
    lines += ['endmodule', '']
    table = [{'cell': cell.name, 'from': related, 'to': output, 'sense': sense}
             for (related, output), sense in arcs.items()]
    return lines, table


def main():
    parser = argparse.ArgumentParser(description='Timing-aware cell models from Liberty')
    parser.add_argument('--out', required=True, help='Verilog file to write')
    parser.add_argument('--arcs', required=True, help='JSON file of the module paths')
    parser.add_argument('--cells', help='file naming the cells to model, one a line (default every cell)')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    wanted = sorted(cells)
    if arguments.cells:
        with open(arguments.cells) as handle:
            wanted = sorted({line.strip() for line in handle if line.strip()})
        missing = [name for name in wanted if name not in cells]
        if missing:
            print(f'liberty cells: no Liberty view for {", ".join(missing)}', file=sys.stderr)
            sys.exit(1)

    # Delays are in ps, the unit of the kit's Liberty and of its SDF.
    text = ['// Cell models with module paths', '', '`timescale 1ps/1fs', '']
    arcs = []
    for name in wanted:
        lines, table = model(cells[name])
        text += lines
        arcs += table
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(text))
    with open(arguments.arcs, 'w') as handle:
        json.dump(arcs, handle, indent=0)
    print(f'liberty cells: {len(wanted)} cells, {len(arcs)} module paths written to {arguments.out}')


if __name__ == '__main__':
    main()
