#!/usr/bin/env python3
# Reset reach check

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CYCLES = 3
TEST_PORTS = ('test_mode', 'scan_en', 'test_en')
X = 2

NOT = (1, 0, X)
AND = (0, 0, 0, 0, 1, X, 0, X, X)
OR = (0, 1, X, 1, 1, 1, X, 1, X)
XOR = (0, 1, X, 1, 0, X, X, X, X)
GATES = {
    '$_BUF_': ('A',),
    '$_NOT_': ('A',),
    '$_AND_': ('A', 'B'),
    '$_NAND_': ('A', 'B'),
    '$_OR_': ('A', 'B'),
    '$_NOR_': ('A', 'B'),
    '$_XOR_': ('A', 'B'),
    '$_XNOR_': ('A', 'B'),
    '$_ANDNOT_': ('A', 'B'),
    '$_ORNOT_': ('A', 'B'),
    '$_MUX_': ('A', 'B', 'S'),
    '$_NMUX_': ('A', 'B', 'S'),
    '$_AOI3_': ('A', 'B', 'C'),
    '$_OAI3_': ('A', 'B', 'C'),
    '$_AOI4_': ('A', 'B', 'C', 'D'),
    '$_OAI4_': ('A', 'B', 'C', 'D'),
}
FLOPS = {'$_DFF_P_', '$_DFF_N_', '$_DFFE_PP_', '$_DFFE_PN_', '$_DFFE_NP_', '$_DFFE_NN_'}
IGNORED = {'$scopeinfo'}
start = time.time()


def say(message):
    print(f'reset_reach_check: {message}', flush=True)


def fail(message):
    say(message)
    print('RESET REACH FAIL')
    sys.exit(1)


def merge(a, b):
    return a if a == b else X


def evaluate(kind, v):
    if kind == '$_BUF_':
        return v[0]
    if kind == '$_NOT_':
        return NOT[v[0]]
    if kind == '$_AND_':
        return AND[v[0] * 3 + v[1]]
    if kind == '$_NAND_':
        return NOT[AND[v[0] * 3 + v[1]]]
    if kind == '$_OR_':
        return OR[v[0] * 3 + v[1]]
    if kind == '$_NOR_':
        return NOT[OR[v[0] * 3 + v[1]]]
    if kind == '$_XOR_':
        return XOR[v[0] * 3 + v[1]]
    if kind == '$_XNOR_':
        return NOT[XOR[v[0] * 3 + v[1]]]
    if kind == '$_ANDNOT_':
        return AND[v[0] * 3 + NOT[v[1]]]
    if kind == '$_ORNOT_':
        return OR[v[0] * 3 + NOT[v[1]]]
    if kind in ('$_MUX_', '$_NMUX_'):
        value = v[0] if v[2] == 0 else v[1] if v[2] == 1 else merge(v[0], v[1])
        return NOT[value] if kind == '$_NMUX_' else value
    if kind == '$_AOI3_':
        return NOT[OR[AND[v[0] * 3 + v[1]] * 3 + v[2]]]
    if kind == '$_OAI3_':
        return NOT[AND[OR[v[0] * 3 + v[1]] * 3 + v[2]]]
    if kind == '$_AOI4_':
        return NOT[OR[AND[v[0] * 3 + v[1]] * 3 + AND[v[2] * 3 + v[3]]]]
    return NOT[AND[OR[v[0] * 3 + v[1]] * 3 + OR[v[2] * 3 + v[3]]]]


# Read the options
parser = argparse.ArgumentParser(description='Asynchronously asserted resets that reach registers they do not clear')
parser.add_argument('design', help='design name in designs/, or a design description (.json)')
parser.add_argument('--root', default=REPO, help='checkout whose designs/ and rtl/ are read (default: this one)')
parser.add_argument('--work', help='work folder (default: build/reset_reach/<design>)')
parser.add_argument('--threads', type=int, default=1, help='parser threads of read_slang, at most 4')
options = parser.parse_args()
root = os.path.abspath(options.root)

# Find the design description
if options.design.endswith('.json'):
    description_path = os.path.abspath(options.design)
else:
    description_path = os.path.join(root, 'designs', options.design + '.json')
if not os.path.isfile(description_path):
    fail(f'no design description {description_path}')
try:
    with open(description_path) as handle:
        description = json.load(handle)
    top = description['top']
    files = list(description['files'])
    reset_ports = [entry['port'] for entry in [description['reset']] + description.get('more_resets', [])]
except (ValueError, KeyError, TypeError) as error:
    fail(f'cannot read {description_path}: {error}')
macros = description.get('macros', [])
work = os.path.abspath(options.work or os.path.join(REPO, 'build', 'reset_reach', top))
os.makedirs(work, exist_ok=True)
say(f'design {top} from {description_path}, resets {" ".join(reset_ports)}')


# Take the cell and SRAM models from this checkout when the other has none
def locate(path, bases):
    for base in bases:
        if os.path.isfile(os.path.join(base, path)):
            return os.path.join(base, path)
    fail(f'file {path} not found under {" or ".join(bases)}')


# Gather the sources, the cell models and the SRAM models
sources = [locate(path, [root]) for path in files]
cell_folder = os.path.dirname(locate('tb/cells/ICGx1_ASAP7_75t_R.sv', [root, REPO]))
sources += sorted(os.path.join(cell_folder, name) for name in os.listdir(cell_folder) if name.endswith('.sv'))
defined = set()
for path in sources:
    with open(path) as handle:
        defined.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
for macro in macros:
    if macro not in defined:
        sources.append(locate(f'models/{macro}.sv', [root, REPO]))

# A macro with its own design description is a partition, checked on its own
partitions = {macro for macro in macros
              if any(os.path.isfile(os.path.join(base, 'designs', macro + '.json')) for base in (root, REPO))}
srams = set(macros) - partitions
say(f'SRAM macros: {" ".join(sorted(srams)) or "none"}, partitions as black boxes: {" ".join(sorted(partitions)) or "none"}')

# Elaborate, flatten and bit-blast with yosys
# read_slang --keep-hierarchy gives each instance a module of its own
# (dqrx_icg$<path>), so the wrappers, macros and partitions become black boxes
# by that pattern before flattening. The opt passes are left out because
# opt_dff would fold the synchronous resets into reset flop types.
if shutil.which('yosys') is None:
    fail('yosys not found on PATH')
kept = ['dqrx_icg', 'dqrx_rst_sync'] + sorted(macros)
netlist_path = os.path.join(work, f'{top}.json')
script_path = os.path.join(work, f'{top}.ys')
log_path = os.path.join(work, f'{top}_yosys.log')
threads = max(1, min(options.threads, 4))
with open(script_path, 'w') as handle:
    handle.write(f'read_slang -j {threads} --keep-hierarchy --top {top} {" ".join(sources)}\n')
    handle.write(f'hierarchy -top {top}\n')
    handle.write('blackbox ' + ' '.join(f'{name} {name}$*' for name in kept) + '\n')
    handle.write('proc\nflatten\nmemory\nopt_clean\ntechmap\nopt_clean\n')
    handle.write(f'write_json {netlist_path}\n')
if os.path.exists(netlist_path):
    os.remove(netlist_path)
say(f'running yosys on {len(sources)} files, log {log_path}')
result = subprocess.run(['yosys', '-q', '-l', log_path, '-s', script_path], cwd=root,
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if result.returncode != 0 or not os.path.isfile(netlist_path):
    print(result.stdout[-3000:])
    fail(f'yosys failed (exit {result.returncode}), see {log_path}')
say(f'yosys done in {time.time() - start:.0f} s')

# Read the flat netlist
try:
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    module = netlist['modules'][top]
except (ValueError, KeyError) as error:
    fail(f'cannot read {netlist_path}: {error}')


def base_type(name):
    return name if name.startswith('$') else name.split('$')[0]


def bit(value):
    if isinstance(value, int):
        return value
    return {'0': -1, '1': -2}.get(value, -3)


# Sort the cells by kind
gates = []
flops = []
icgs = {}
syncs = {}
sram_cells = {}
partition_cells = {}
driver = {}
unknown = collections.Counter()
for name, cell in module['cells'].items():
    kind = cell['type']
    pins = {pin: [bit(b) for b in bits] for pin, bits in cell['connections'].items()}
    family = base_type(kind)
    if kind in GATES:
        gates.append((kind, name, [pins[p][0] for p in GATES[kind]], pins['Y'][0]))
        driver[pins['Y'][0]] = ('gate', len(gates) - 1)
    elif kind in FLOPS:
        enable = pins['E'][0] if 'E' in pins else None
        flops.append({'name': name, 'type': kind, 'C': pins['C'][0], 'D': pins['D'][0], 'Q': pins['Q'][0],
                      'E': enable, 'src': cell['attributes'].get('src', '')})
        driver[pins['Q'][0]] = ('flop', len(flops) - 1)
    elif family == 'dqrx_icg':
        icgs[name] = pins
        driver[pins['gclk'][0]] = ('icg', name)
    elif family == 'dqrx_rst_sync':
        syncs[name] = pins
        driver[pins['rst_out_n'][0]] = ('sync', name)
    elif family in srams or family in partitions:
        directions = cell.get('port_directions', {})
        if not directions:
            fail(f'macro {name} ({family}) has no port directions')
        (sram_cells if family in srams else partition_cells)[name] = (family, pins, directions)
        for pin, bits in pins.items():
            if directions.get(pin) != 'input':
                for b in bits:
                    driver[b] = ('macro', name)
    elif kind not in IGNORED:
        unknown[kind] += 1
if unknown:
    fail('unknown cell types: ' + ', '.join(f'{kind} ({count})' for kind, count in sorted(unknown.items())))
if not syncs:
    fail(f'no dqrx_rst_sync found in {top}')
if not flops:
    fail(f'no register found in {top}')
say(f'{len(gates)} gates, {len(flops)} register bits, {len(icgs)} clock gates, {len(syncs)} reset synchronizers, '
    f'{len(sram_cells)} SRAM macros, {len(partition_cells)} partitions')

# Read the ports
ports = {}
for name, port in module['ports'].items():
    ports[name] = (port['direction'], [bit(b) for b in port['bits']])
for port in reset_ports:
    if ports.get(port, ('', []))[0] != 'input':
        fail(f'reset port {port} is not an input of {top}')

# Name every public bit
bit_names = collections.defaultdict(list)
for name, net in module['netnames'].items():
    if net.get('hide_name'):
        continue
    width = len(net['bits'])
    offset = net.get('offset', 0)
    for i, b in enumerate(net['bits']):
        if isinstance(b, int):
            index = offset + (width - 1 - i if net.get('upto') else i)
            bit_names[b].append((name, index, width))

# Map source files to instance scopes
scopes = collections.defaultdict(list)
all_scopes = []
for name, cell in module['cells'].items():
    if cell['type'] == '$scopeinfo' and cell['parameters'].get('TYPE') == 'module':
        source = cell['attributes'].get('module_src', '').split(':')[0]
        scopes[source].append(name)
        all_scopes.append(name)


# Registers an always block assigns
assigned_memo = {}


def assigned(source):
    if source not in assigned_memo:
        path, _, place = source.partition(':')
        lines = []
        if os.path.isfile(os.path.join(root, path)) and place:
            with open(os.path.join(root, path)) as handle:
                lines = handle.read().splitlines()[int(place.split('.')[0]) - 1:]
        block = []
        depth = 0
        for text in lines:
            block.append(text)
            depth += len(re.findall(r'\bbegin\b', text)) - len(re.findall(r'\bend\b', text))
            if depth <= 0 and (';' in text or re.search(r'\bend\b', text)):
                break
        assigned_memo[source] = set(re.findall(r'(\w+)\s*(?:\[[^\]]*\]\s*)*<=', '\n'.join(block)))
    return assigned_memo[source]


# Prefer the name that the always block assigns, in the scope of its module
def register_name(flop):
    candidates = bit_names.get(flop['Q'], [])
    source = flop['src'].split('|')[0]
    file = source.split(':')[0]
    inside = []
    if file in scopes:
        inside = [c for c in candidates if any(c[0].startswith(s + '.') for s in scopes[file])]
    elif file:
        inside = [c for c in candidates if not any(c[0].startswith(s + '.') for s in all_scopes)]
    targets = assigned(source) if file else set()
    chosen = sorted(inside or candidates,
                    key=lambda c: (re.sub(r'\[\d+\]$', '', c[0].split('.')[-1]) not in targets, len(c[0]), c[0]))
    return chosen[0] if chosen else (flop['name'], 0, 1)


def net_name(b):
    chosen = sorted(bit_names.get(b, []), key=lambda c: (len(c[0]), c[0]))
    if not chosen:
        return str(b)
    name, index, width = chosen[0]
    return name if width == 1 else f'{name}[{index}]'


# Clock gates of each register
sys.setrecursionlimit(100000)
gating_memo = {}


def gating(b):
    if b in gating_memo:
        return gating_memo[b]
    gating_memo[b] = ()
    source = driver.get(b)
    chain = ()
    if source and source[0] == 'icg':
        chain = (source[1],) + gating(icgs[source[1]]['clk'][0])
    elif source and source[0] == 'gate':
        found = {gating(i) for i in gates[source[1]][2]} - {()}
        if len(found) > 1:
            fail(f'clock net {net_name(b)} joins more than one gated clock')
        chain = found.pop() if found else ()
    gating_memo[b] = chain
    return chain


flop_gates = [gating(flop['C']) for flop in flops]
sram_gates = {name: gating(pins['clk'][0]) if 'clk' in pins else () for name, (_, pins, _) in sram_cells.items()}
say(f'{sum(1 for chain in flop_gates if chain)} register bits behind clock gates')

# Order the gates for evaluation
fanout = collections.defaultdict(list)
for index, (_, _, inputs, _) in enumerate(gates):
    for b in inputs:
        fanout[b].append(index)
waiting = [sum(1 for b in inputs if driver.get(b, ('',))[0] == 'gate') for _, _, inputs, _ in gates]
ready = collections.deque(i for i, count in enumerate(waiting) if count == 0)
order = []
while ready:
    index = ready.popleft()
    order.append(index)
    for following in fanout[gates[index][3]]:
        waiting[following] -= 1
        if waiting[following] == 0:
            ready.append(following)
if len(order) != len(gates):
    fail(f'{len(gates) - len(order)} gates sit on combinational loops')

# Find the synchronizers that each reset port asserts
port_bits = {ports[port][1][0]: port for port in reset_ports}
cone_memo = {}


def ports_behind(b):
    if b in cone_memo:
        return cone_memo[b]
    cone_memo[b] = frozenset()
    source = driver.get(b)
    found = frozenset([port_bits[b]]) if b in port_bits else frozenset()
    if source and source[0] == 'gate':
        for i in gates[source[1]][2]:
            found |= ports_behind(i)
    cone_memo[b] = found
    return found


asserted_by = collections.defaultdict(list)
for name, pins in syncs.items():
    for port in ports_behind(pins['rst_in_n'][0]):
        asserted_by[port].append(name)
bits_total = max(b for net in module['netnames'].values() for b in net['bits'] if isinstance(b, int))
bits_total = max([bits_total] + [b for _, _, inputs, _ in gates for b in inputs] + list(driver)) + 1


# Hold the port's synchronizer outputs at 0 and release the others, then clock
# every register together. A register behind an unknown gate enable keeps its
# value only where D equals it, as a runt clock could load either.
def simulate(port):
    values = [X] * (bits_total + 3)
    values[-1], values[-2], values[-3] = 0, 1, X
    for name, (direction, bits) in ports.items():
        if direction == 'input':
            level = X
            if name in reset_ports:
                level = 0 if name == port else 1
            elif name in TEST_PORTS:
                level = 0
            for b in bits:
                values[b] = level
    for name, pins in syncs.items():
        values[pins['rst_out_n'][0]] = 0 if name in asserted_by[port] else 1
    for _ in range(CYCLES):
        for index in order:
            kind, _, inputs, output = gates[index]
            values[output] = evaluate(kind, [values[b] for b in inputs])
        opens = {name: OR[values[pins['en'][0]] * 3 + values[pins['test_en'][0]]] for name, pins in icgs.items()}
        following = []
        for flop, chain in zip(flops, flop_gates):
            enable = 1
            for name in chain:
                enable = AND[enable * 3 + opens[name]]
            if flop['E'] is not None:
                own = values[flop['E']]
                enable = AND[enable * 3 + (own if flop['type'][-2] == 'P' else NOT[own])]
            old, new = values[flop['Q']], values[flop['D']]
            following.append(new if enable == 1 else old if enable == 0 else merge(old, new))
        for flop, value in zip(flops, following):
            values[flop['Q']] = value
    return {i for i, flop in enumerate(flops) if values[flop['Q']] != X}


# Index every pin that a reset can reach
readers = collections.defaultdict(list)
for i, flop in enumerate(flops):
    readers[flop['D']].append(('flop', i, 'D'))
    if flop['E'] is not None:
        readers[flop['E']].append(('flop', i, 'D'))
    readers[flop['C']].append(('flop', i, 'clock'))
for name, pins in icgs.items():
    readers[pins['en'][0]].append(('icg', name, 'gate enable'))
    readers[pins['test_en'][0]].append(('icg', name, 'gate enable'))
    readers[pins['clk'][0]].append(('icg', name, 'clock'))
for name, (_, pins, directions) in sram_cells.items():
    for pin, bits in pins.items():
        if directions.get(pin) == 'input':
            for i, b in enumerate(bits):
                readers[b].append(('sram', name, (pin, i, len(bits))))
behind_gate = collections.defaultdict(list)
for i, chain in enumerate(flop_gates):
    for name in chain:
        behind_gate[name].append(('flop', i))
for name, chain in sram_gates.items():
    for icg in chain:
        behind_gate[icg].append(('sram', name))

# Check each reset port
# Walk the gates forward from each synchronizer output. A clock gate's enable
# counts for every register and macro behind the gate, and an SRAM's contents
# are never cleared, so every macro pin reached is a violation.
violations = []
for port in reset_ports:
    sources = asserted_by.get(port, [])
    if not sources:
        say(f'{port}: no reset synchronizer in {top} depends on it, nothing to check')
        continue
    say(f'{port}: asserts {", ".join(sorted(sources))}')
    cleared = simulate(port)
    say(f'{port}: {len(cleared)} of {len(flops)} register bits cleared after {CYCLES} cycles')
    for sync in sorted(sources):
        origin = syncs[sync]['rst_out_n'][0]
        seen = {origin}
        queue = collections.deque([origin])
        reached = 0
        found = collections.defaultdict(set)
        while queue:
            b = queue.popleft()
            for index in fanout.get(b, []):
                output = gates[index][3]
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
            for kind, target, pin in readers.get(b, []):
                hits = [(kind, target, pin, None)]
                if kind == 'icg':
                    hits = [(k, t, ('clk', 0, 1), target) for k, t in behind_gate[target]]
                for hit_kind, hit, hit_pin, icg in hits:
                    reached += 1
                    if hit_kind == 'flop':
                        if hit in cleared:
                            continue
                        name, index, width = register_name(flops[hit])
                        way = {'D': 'through D', 'clock': 'through its clock'}[pin] if icg is None else f'through the {pin} of {icg}'
                        found[('register', name, way)].add((index, width))
                    else:
                        pin_name, index, width = hit_pin
                        way = 'directly' if icg is None else f'through the {pin} of {icg}'
                        found[('macro pin', f'{hit}.{pin_name}', way)].add((index, width))
        missed = sum(len(bits) for bits in found.values())
        say(f'{port}: {sync} reaches {reached} register and macro pin bits, {missed} of them not cleared by {port}')
        for (what, target, way), bits in sorted(found.items()):
            indices = sorted(index for index, _ in bits)
            label = target
            if max(width for _, width in bits) > 1:
                label += f'[{indices[-1]}:{indices[0]}]' if len(indices) > 1 else f'[{indices[0]}]'
            if len(indices) > 1 and indices[-1] - indices[0] + 1 != len(indices):
                label = f'{target} ({len(indices)} bits)'
            violations.append(f'{port}: {net_name(origin)} ({sync}) reaches {what} {label} {way}')

# Report
say(f'done in {time.time() - start:.0f} s')
for line in violations:
    print(f'VIOLATION {line}')
if violations:
    print(f'RESET REACH FAIL ({len(violations)} violations in {top})')
    sys.exit(1)
print(f'RESET REACH PASS ({top})')
