#!/usr/bin/env python3
"""Counts, for each register of the flattened RTL, the cycles of a bench run
in which it takes a new value, with its load enable and its clock gate, and
the cycles in which each clock gate lets an edge through."""
import collections
import json
import re
import sys

TOP_SCOPE = 'activity_tb.bench.dut'

# The instance of each module that the top holds once, so that a flop takes
# the name it has in its own module rather than a port name of the top
INSTANCE_OF = {'input_stage': 'u_input.', 'delay_buffer': 'u_buffer.', 'nco': 'u_nco.',
               'resampler': 'u_resampler.', 'rotator': 'u_rotator.', 'correlator': 'u_correlator.',
               'peak_estimator': 'u_estimator.', 'tracking_loop': 'u_loop.', 'reg_port': 'u_reg_port.',
               'reg_file': 'u_reg_file.'}


def read_design(path):
    design = json.load(open(path))['modules']['aligner']
    aliases = collections.defaultdict(list)
    for name, info in design['netnames'].items():
        for index, bit in enumerate(info['bits']):
            if isinstance(bit, int):
                aliases[bit].append((name, index, len(info['bits'])))
    gate_of = {}
    for name, cell in design['cells'].items():
        if cell['type'] == 'sg13g2_slgcp_1':
            gate_of[cell['connections']['GCLK'][0]] = name.rsplit('.u_cell', 1)[0]
    flops = {}
    for cell in design['cells'].values():
        kind = cell['type']
        if not (kind.startswith('$') and 'dff' in kind):
            continue
        clock = cell['connections']['CLK'][0]
        source = cell['attributes'].get('src', '').split(':')[0].split('/')[-1].replace('.sv', '')
        for bit in cell['connections']['Q']:
            flops[bit] = ('dffe' in kind, gate_of.get(clock, ''), clock, INSTANCE_OF.get(source, ''))
    reg_clock = design['netnames']['clk_reg']['bits'][0]
    return aliases, flops, reg_clock


def read_dump(path):
    variables = {}
    widths = {}
    gate_clocks = {}
    scope = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                path_name = '.'.join(scope)
                if path_name == TOP_SCOPE or path_name.startswith(TOP_SCOPE + '.'):
                    local = path_name[len(TOP_SCOPE) + 1:]
                    variables[(local + '.' if local else '') + words[4]] = words[3]
                    widths[words[3]] = int(words[2])
                    if local.endswith('.u_cell') and words[4] == 'GCLK':
                        gate_clocks[local[:-len('.u_cell')]] = words[3]
            elif words[0] == '$enddefinitions':
                break
        codes = set(variables.values())
        changes = collections.defaultdict(list)
        time = 0
        for line in dump:
            head = line[0]
            if head == '#':
                time = int(line[1:])
            elif head == 'b':
                value, code = line[1:].split()
                if code in codes:
                    changes[code].append((time, value.rjust(widths[code], '0')))
            elif head in '01xz':
                code = line[1:].strip()
                if code in codes:
                    changes[code].append((time, head))
    return variables, widths, gate_clocks, changes


def main():
    aliases, flops, reg_clock = read_design(sys.argv[1])
    variables, widths, gate_clocks, changes = read_dump(sys.argv[2])

    def rising(code):
        return sum(1 for _, value in changes[code] if value == '1')

    core_edges = rising(variables['clk_core'])
    reg_edges = rising(variables['clk_reg'])

    # A flop bit goes to the shortest alias that the dump holds, preferring its
    # own module. An unpacked array is flattened with its leftmost element on top.
    def locate(bit, scope):
        best = None
        for name, index, width in aliases[bit]:
            if name in variables:
                candidate = (name, index, width)
            else:
                pattern = re.compile(re.escape(name) + r'\[(\d+)\]')
                indices = sorted(int(m.group(1)) for m in map(pattern.fullmatch, variables) if m)
                if not indices:
                    continue
                element = widths[variables['%s[%d]' % (name, indices[0])]]
                if element * len(indices) != width:
                    continue
                position = len(indices) - 1 - index // element
                candidate = ('%s[%d]' % (name, indices[position]), index % element, element)
            key = (not candidate[0].startswith(scope), '.' not in candidate[0], len(candidate[0]))
            if best is None or key < best[0]:
                best = (key, candidate)
        return best[1] if best else None

    groups = collections.OrderedDict()
    for bit, (enable, gate, clock, scope) in flops.items():
        place = locate(bit, scope)
        if place is None:
            sys.exit('register_activity: flop bit %d has no signal in the dump' % bit)
        name, index, width = place
        entry = groups.setdefault((name, gate), {'bits': [], 'width': width, 'enable': True, 'clock': clock})
        entry['bits'].append(index)
        entry['enable'] = entry['enable'] and enable

    registers = collections.OrderedDict()
    gate_flops = collections.Counter()
    for (name, gate), entry in groups.items():
        positions = [entry['width'] - 1 - i for i in entry['bits']]
        previous = None
        times = set()
        for time, value in changes[variables[name]]:
            picked = ''.join(value[p] for p in positions)
            if previous is not None and picked != previous:
                times.add(time)
            previous = picked
        folded = re.sub(r'\[\d+\]', '[*]', name)
        register = registers.setdefault(folded, {'bits': 0, 'times': set(), 'enable': True, 'gates': set(),
                                                 'edges': reg_edges if entry['clock'] == reg_clock else core_edges})
        register['bits'] += len(entry['bits'])
        register['times'] |= times
        register['enable'] = register['enable'] and entry['enable']
        register['gates'].add(re.sub(r'\[\d+\]', '[*]', gate) if gate else '-')
        gate_flops[gate] += len(entry['bits'])

    with open(sys.argv[3] + '/registers.tsv', 'w') as table:
        table.write('# core clock edges %d, register clock edges %d, flops %d\n' % (core_edges, reg_edges, len(flops)))
        table.write('unit\tregister\twidth\tcycles changed\tcycles\tenable\tgate\n')
        for name, register in sorted(registers.items()):
            unit, _, local = name.partition('.') if name.startswith('u_') else ('top', '', name)
            fields = (unit, local, register['bits'], len(register['times']), register['edges'],
                      'yes' if register['enable'] else 'no', ' '.join(sorted(register['gates'])))
            table.write('\t'.join(str(x) for x in fields) + '\n')
    with open(sys.argv[3] + '/gates.tsv', 'w') as table:
        table.write('gate\tflops\tclock edges\tcycles\n')
        for gate, code in sorted(gate_clocks.items()):
            table.write('%s\t%d\t%d\t%d\n' % (gate, gate_flops[gate], rising(code), core_edges))

main()
