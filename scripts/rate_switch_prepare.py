#!/usr/bin/env python3
# Annotated netlist for the rate-switch simulation

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
STATEMENT = re.compile(r'^( +)([A-Za-z_][A-Za-z0-9_]*) +(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)( *)\(')
SRAMS = ('fakeram7_64x256', 'fakeram7_128x64', 'fakeram_256x64')
MUX_CELLS = ('u_clkroot/u_rate_f/u_nand', 'u_clkroot/u_rate_h/u_nand', 'u_clkroot/u_rate_out/u_nand',
             'u_clkroot/u_func_w/u_nand', 'u_clkroot/u_test_w/u_nand')
KEYWORDS = ('input', 'output', 'inout', 'wire', 'assign', 'reg', 'module', 'endmodule')


def fail(message):
    print(f'rate switch prepare: {message}', file=sys.stderr)
    sys.exit(1)


def split_path(path):
    return [re.sub(r'\\(.)', r'\1', part) for part in re.split(r'(?<!\\)/', path)]


def delay_value(text):
    values = [float(value) for value in text.split(':') if value.strip() != '']
    return max(values) if values else None


def read_sdf(path):
    cells = {}
    wires = {}
    header = {}
    instance = None
    celltype = None
    instance_line = re.compile(r'^\s*\(INSTANCE\s*(.*?)\)\s*$')
    type_line = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
    wire_line = re.compile(r'^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)\s*$')
    path_line = re.compile(r'^\s*\(IOPATH\s+(\(\s*(?:posedge|negedge)\s+\S+?\s*\)|\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)+\s*$')
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if celltype is None:
                for key in ('DIVIDER', 'TIMESCALE'):
                    found = re.match(rf'\({key}\s+(\S+)\)$', stripped)
                    if found:
                        header[key] = found.group(1)
            found = type_line.match(line)
            if found:
                celltype = found.group(1)
                continue
            found = instance_line.match(line)
            if found:
                instance = tuple(split_path(found.group(1))) if found.group(1) else ()
                continue
            # A conditional path counts with the largest delay of its conditions.
            if stripped.startswith('(COND'):
                if '(IOPATH' not in stripped:
                    continue
                stripped = stripped[stripped.index('(IOPATH'):]
            found = wire_line.match(stripped)
            if found:
                sink = instance + tuple(split_path(found.group(2)))
                values = [delay_value(value) for value in re.findall(r'\(([^()]*)\)', found.group(3))]
                if len(values) == 1:
                    values *= 2
                if len(values) != 2:
                    fail(f'{path}: INTERCONNECT with {len(values)} delays: {stripped}')
                rise, fall = values
                key = (sink[:-1], sink[-1])
                if key in wires:
                    fail(f'{path}: two wire delays reach {"/".join(sink)}')
                wires[key] = (rise or 0.0, fall or 0.0)
                continue
            found = path_line.match(stripped)
            if found:
                source = found.group(1)
                edge = re.match(r'\(\s*(\w+)\s+(\S+?)\s*\)', source)
                if edge:
                    source = edge.group(2)
                values = [delay_value(value) for value in re.findall(r'\(([^()]*)\)', found.group(3))]
                if len(values) == 1:
                    values *= 2
                if len(values) != 2:
                    fail(f'{path}: IOPATH with {len(values)} delays: {stripped}')
                entry = cells.setdefault(instance, {'type': celltype, 'paths': {}})
                key = (source, found.group(2))
                old = entry['paths'].get(key, (None, None))
                entry['paths'][key] = tuple(
                    new if previous is None else (previous if new is None else max(previous, new))
                    for previous, new in zip(old, values))
                continue
            if stripped.startswith('(IOPATH') or stripped.startswith('(INTERCONNECT'):
                fail(f'{path}: unparsed line: {stripped}')
    if header.get('TIMESCALE') != '1ps':
        fail(f'{path} has TIMESCALE {header.get("TIMESCALE")}, the cell models take ps')
    if header.get('DIVIDER') != '/':
        fail(f'{path} has DIVIDER {header.get("DIVIDER")}, expected /')
    return cells, wires


def fold(rise, fall, sense, wire):
    if rise is None or fall is None:
        known = rise if fall is None else fall
        rise = known if rise is None else rise
        fall = known if fall is None else fall
    wire_rise, wire_fall = wire
    if sense == 'positive_unate':
        rise, fall = rise + wire_rise, fall + wire_fall
    elif sense == 'negative_unate':
        rise, fall = rise + wire_fall, fall + wire_rise
    elif sense == 'rising_edge':
        rise, fall = rise + wire_rise, fall + wire_rise
    elif sense == 'falling_edge':
        rise, fall = rise + wire_fall, fall + wire_fall
    else:
        rise, fall = rise + max(wire), fall + max(wire)
    return max(rise, 0.0), max(fall, 0.0)


# Zero-delay RTL under a top with real delays samples a cycle late at the
# boundary, so its clocks come in late by the partition's mean register
# arrival and its outputs leave later still.
def rtl_wrapper(path, out):
    ports = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r'^ (input|output) (\[\d+:\d+\] )?(\w+);', line)
            if found:
                ports.append((found.group(1), found.group(2) or '', found.group(3)))
            elif line.startswith(' wire') or STATEMENT.match(line):
                break
    clocks = {'wclk_f': 'WORD_ARRIVAL', 'wclk_h': 'WORD_ARRIVAL', 'core_clk': 'CORE_ARRIVAL'}
    if not all(any(name == clock for _, _, name in ports) for clock in clocks):
        fail(f'{path}: the partition ports lack a clock')
    lines = [f'module dqrx_channel_rtl ({", ".join(name for _, _, name in ports)});',
             '  parameter real WORD_ARRIVAL = 0.0;', '  parameter real CORE_ARRIVAL = 0.0;',
             '  parameter real OUTPUT_DELAY = 0.0;']
    connections = []
    for direction, width, name in ports:
        lines.append(f'  {direction} {width}{name};')
        if name in clocks:
            lines.append(f'  wire {name}_late;')
            lines.append(f'  assign #({clocks[name]}) {name}_late = {name};')
            connections.append(f'.{name}({name}_late)')
        elif direction == 'output':
            lines.append(f'  wire {width}{name}_early;')
            lines.append(f'  assign #(OUTPUT_DELAY) {name} = {name}_early;')
            connections.append(f'.{name}({name}_early)')
        else:
            connections.append(f'.{name}({name})')
    lines.append(f'  dqrx_channel rtl ({", ".join(connections)});')
    lines += ['endmodule', '', '']
    out.write('\n'.join(lines))


# Icarus finds each SDF instance by a linear search of its scope, which takes
# about 17 minutes for one partition and the top, so the SDF delays are
# written into the netlist as path-delay parameters of each instance instead.
# Wire delays are folded into the paths from the input they reach, because
# the cell models have no interconnect delays.
def main():
    parser = argparse.ArgumentParser(description='Annotated netlist for the rate-switch simulation')
    parser.add_argument('--channel', required=True, help='final netlist of the partition')
    parser.add_argument('--top', required=True, help='final netlist of the top')
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--arcs', required=True, help='module paths of the cell models')
    parser.add_argument('--gate-channels', required=True, help='partition instances on the netlist, as 0,1')
    parser.add_argument('--edit', help='delay changes of a fault case')
    parser.add_argument('--word-arrival', type=float, default=0.0, help='word-clock arrival of RTL partitions, ps')
    parser.add_argument('--core-arrival', type=float, default=0.0, help='core-clock arrival of RTL partitions, ps')
    parser.add_argument('--output-delay', type=float, default=100.0, help='output delay of RTL partitions, ps')
    parser.add_argument('--out', required=True)
    parser.add_argument('--mux', required=True, help='rate-mux cell delays for the testbench')
    parser.add_argument('--setup', required=True, help='probe include file for the testbench')
    arguments = parser.parse_args()
    gate_channels = sorted({int(channel) for channel in arguments.gate_channels.split(',')})

    with open(arguments.arcs) as handle:
        arcs = {}
        for arc in json.load(handle):
            arcs.setdefault(arc['cell'], {})[(arc['from'], arc['to'])] = arc['sense']
    cells, wires = read_sdf(arguments.sdf)
    print(f'rate switch prepare: {len(cells)} timed instances and {len(wires)} wire delays in {arguments.sdf}')

    # Change delays for a fault case
    if arguments.edit:
        with open(arguments.edit) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split('#')[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) != 6 or fields[4] not in ('rise', 'fall'):
                    fail(f'{arguments.edit}:{number}: expected "SCOPE INSTANCE FROM TO rise|fall DELTA_PS"')
                path = tuple(part for part in fields[0].split('/') if part != '.') + (fields[1],)
                key = (fields[2], fields[3])
                if path not in cells or key not in cells[path]['paths']:
                    fail(f'{arguments.edit}:{number}: the SDF has no path {key[0]} to {key[1]} in {"/".join(path)}')
                rise, fall = cells[path]['paths'][key]
                delta = float(fields[5])
                cells[path]['paths'][key] = (rise + delta, fall) if fields[4] == 'rise' else (rise, fall + delta)
                print(f'rate switch prepare: {arguments.edit}:{number}: {fields[4]} delay {key[0]} to {key[1]} '
                      f'of {"/".join(path)} changed by {delta:+.3f} ps')

    # Write the netlists with each instance's delays
    counts = {'instances': 0, 'annotated': 0, 'paths': 0, 'physical': 0, 'no_wire': 0}
    unannotated = []
    missing_paths = []
    used = set()
    mux = []

    def parameters(scope, raw, master):
        path = scope + (raw,)
        entry = cells.get(path)
        if entry is None:
            unannotated.append('/'.join(path))
            return ''
        used.add(path)
        if entry['type'] != master:
            fail(f'{"/".join(path)} is a {master} in the netlist and a {entry["type"]} in the SDF')
        if master in SRAMS:
            latest = max(max(value for value in delays if value is not None)
                         for (source, _), delays in entry['paths'].items() if source == 'clk')
            clock_wire = max(wires.get((path, 'clk'), (0.0, 0.0)))
            counts['annotated'] += 1
            return f'#(.CLOCK_WIRE({clock_wire:.4f}), .CLOCK_TO_OUT({latest:.4f})) '
        values = []
        for (source, target), sense in arcs[master].items():
            if (source, target) not in entry['paths']:
                missing_paths.append(f'{"/".join(path)} {source}->{target}')
                continue
            if (path, source) not in wires:
                counts['no_wire'] += 1
            rise, fall = fold(*entry['paths'][(source, target)], sense, wires.get((path, source), (0.0, 0.0)))
            values.append(f'.{source}_{target}_RISE({rise:.4f}), .{source}_{target}_FALL({fall:.4f})')
            counts['paths'] += 1
            if raw in MUX_CELLS and len(scope) == 1:
                mux.append(f'{scope[0]} {raw} {source} {target} {rise:.4f} {fall:.4f}\n')
        for key in entry['paths']:
            if key not in arcs[master]:
                fail(f'{"/".join(path)}: the SDF has a path {key[0]} to {key[1]} that the {master} model lacks')
        counts['annotated'] += 1
        return f'#({", ".join(values)}) '

    def copy(path, module, name, scope, out):
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith('module '):
                    if not line.startswith(f'module {module} '):
                        fail(f'{path} holds {line.split()[1]}, expected {module}')
                    inside = True
                    out.write(line.replace(f'module {module} ', f'module {name} ', 1))
                    continue
                if line.startswith('endmodule'):
                    inside = False
                    out.write(line)
                    continue
                match = STATEMENT.match(line) if inside else None
                if not match or match.group(2) in KEYWORDS:
                    out.write(line)
                    continue
                master = match.group(2)
                raw = match.group(3).strip().lstrip('\\')
                rest = line[match.end() - 1:]
                if PHYSICAL.match(master):
                    if not rest.rstrip().endswith('();'):
                        fail(f'{path}: physical cell {raw} has connections')
                    counts['physical'] += 1
                    continue
                if master == 'dqrx_channel':
                    channel = int(raw[-1])
                    if channel in gate_channels:
                        master = f'dqrx_channel_final{channel}'
                    else:
                        master = (f'dqrx_channel_rtl #(.WORD_ARRIVAL({arguments.word_arrival}), '
                                  f'.CORE_ARRIVAL({arguments.core_arrival}), .OUTPUT_DELAY({arguments.output_delay}))')
                    out.write(f'{match.group(1)}{master} {match.group(3)}{match.group(4)}{rest}')
                    continue
                counts['instances'] += 1
                prefix = ''
                if master in arcs or master in SRAMS:
                    prefix = parameters(scope, raw, master)
                out.write(f'{match.group(1)}{master} {prefix}{match.group(3)}{match.group(4)}{rest}')

    with open(arguments.out, 'w') as out:
        out.write(f'// Final netlists with the delays of {arguments.sdf}\n\n')
        if len(gate_channels) < 4:
            rtl_wrapper(arguments.channel, out)
        for channel in gate_channels:
            copy(arguments.channel, 'dqrx_channel', f'dqrx_channel_final{channel}', (f'u_ch{channel}',), out)
        copy(arguments.top, 'dqrx_top', 'dqrx_top', (), out)
    with open(arguments.mux, 'w') as handle:
        handle.writelines(mux)

    # Judge the annotation
    left = [path for path in cells if path not in used
            and (len(path) == 1 or int(path[0][-1]) in gate_channels)]
    print(f'rate switch prepare: {counts["instances"]} cell instances in u_ch{", u_ch".join(map(str, gate_channels))} '
          f'and the top, {counts["physical"]} physical-only cells left out')
    print(f'rate switch prepare: {counts["annotated"]} instances annotated with {counts["paths"]} paths, '
          f'{len(unannotated)} timed instances without SDF delays, {len(missing_paths)} model paths without one, '
          f'{len(left)} SDF instances not in the netlist, {counts["no_wire"]} paths from an input without a wire delay')
    if unannotated:
        fail(f'no SDF delays for {len(unannotated)} instances, first {", ".join(unannotated[:5])}')
    if left:
        fail(f'{len(left)} SDF instances not found in the netlist, first {", ".join("/".join(p) for p in left[:5])}')
    if missing_paths:
        fail(f'{len(missing_paths)} model paths have no SDF delay, first {", ".join(missing_paths[:5])}')
    for channel in gate_channels:
        for cell in MUX_CELLS:
            for source in ('A', 'B'):
                if not any(line.startswith(f'u_ch{channel} {cell} {source} ') for line in mux):
                    fail(f'no SDF delay for u_ch{channel}/{cell} {source} to Y')

    # Probes of the testbench, by instance name on the netlist and by hierarchy in RTL
    with open(arguments.setup, 'w') as handle:
        handle.write('`define STORE_ARRAY dut.\\u_state_ram.u_ram .array.mem\n')
        handle.write('`define GATE_CHANNEL(n) (' + ' || '.join(f'(n) == {c}' for c in gate_channels) + ')\n')
        for channel in range(4):
            names = [f'\\{cell} ' if channel in gate_channels else 'rtl.' + cell.replace('/', '.') for cell in MUX_CELLS]
            for index, name in enumerate(names):
                for pin, vector in (('A', 'mux_a'), ('B', 'mux_b'), ('Y', 'mux_y')):
                    handle.write(f'assign {vector}[{channel * len(MUX_CELLS) + index}] = dut.u_ch{channel}.{name}.{pin};\n')
            handle.write(f'assign rate_mux_out[{channel}] = dut.u_ch{channel}.{names[2]}.Y;\n')
            handle.write(f'assign word_clock_out[{channel}] = dut.u_ch{channel}.{names[4]}.Y;\n')
    print(f'rate switch prepare: wrote {arguments.out} and {len(mux)} rate-mux cell delays to {arguments.mux}')


if __name__ == '__main__':
    main()
