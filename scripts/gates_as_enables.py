#!/usr/bin/env python3
import argparse
import json
import sys

GATE_CELL = 'sg13g2_slgcp_1'
ENABLED_TYPE = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe', '$dffsr': '$dffsre'}


def binary(value, width=32):
    return format(value, f'0{width}b')


class Module:
    def __init__(self, module):
        self.cells = module['cells']
        self.ports = module['ports']
        bits = [bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int)]
        self.next_bit = max(bits, default=1) + 1
        self.count = 0

    def add(self, kind, a, b):
        out = self.next_bit
        self.next_bit += 1
        self.count += 1
        self.cells[f'$gate_enable${self.count}'] = {
            'hide_name': 1, 'type': kind,
            'parameters': {'A_SIGNED': binary(0), 'A_WIDTH': binary(1), 'B_SIGNED': binary(0),
                           'B_WIDTH': binary(1), 'Y_WIDTH': binary(1)},
            'attributes': {},
            'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'connections': {'A': [a], 'B': [b], 'Y': [out]}}
        return out


def main():
    parser = argparse.ArgumentParser(description='Read every clock gate as a load enable of the flops it clocks.')
    parser.add_argument('json')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--hold', action='append', default=[], help='input held at 0')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    design = json.load(open(args.json))
    module = Module(design['modules'][args.top])
    cells = module.cells
    problems = []

    # HELD INPUTS
    for name in args.hold:
        if name not in module.ports or module.ports[name]['direction'] != 'input':
            problems.append(f'no input {name} to hold')
            continue
        held = set(module.ports[name]['bits'])
        for cell in cells.values():
            for pin, bits in cell['connections'].items():
                cell['connections'][pin] = ['0' if bit in held else bit for bit in bits]

    # GATES AND THEIR ENABLES
    # A gate may sit below another gate, so each gated clock is traced up to
    # its free clock, and the enables along the way are combined.
    gates = {name: cell for name, cell in cells.items() if cell['type'] == GATE_CELL}
    gate_of_output = {cell['connections']['GCLK'][0]: name for name, cell in gates.items()}
    own_enable = {name: module.add('$or', cell['connections']['GATE'][0], cell['connections']['SCE'][0])
                  for name, cell in gates.items()}
    source = {}
    for output, name in gate_of_output.items():
        enable = own_enable[name]
        clock = gates[name]['connections']['CLK'][0]
        while clock in gate_of_output:
            outer = gate_of_output[clock]
            enable = module.add('$and', enable, own_enable[outer])
            clock = gates[outer]['connections']['CLK'][0]
        source[output] = (clock, enable, name)
    for name in gates:
        del cells[name]

    # LOADS OF THE GATED CLOCKS
    moved = {name: 0 for name in gates}
    passed = []
    for cell_name, cell in list(cells.items()):
        kind = cell['type']
        pins = cell['connections']
        if kind in ENABLED_TYPE and pins['CLK'][0] in source:
            clock, enable, gate = source[pins['CLK'][0]]
            if int(cell['parameters']['CLK_POLARITY'], 2) != 1:
                problems.append(f'{cell_name} takes the falling edge of gate {gate}')
            cell['type'] = ENABLED_TYPE[kind]
            cell['parameters']['EN_POLARITY'] = binary(1)
            cell['port_directions']['EN'] = 'input'
            pins['CLK'] = [clock]
            pins['EN'] = [enable]
            moved[gate] += len(pins['Q'])
        elif kind == '$mem_v2':
            width = int(cell['parameters']['WIDTH'], 2)
            clocked = cell['parameters']['WR_CLK_ENABLE'][::-1]
            for port, bit in enumerate(pins['WR_CLK']):
                if bit in source and clocked[port] == '1':
                    clock, enable, gate = source[bit]
                    pins['WR_CLK'][port] = clock
                    lanes = pins['WR_EN'][port * width:(port + 1) * width]
                    pins['WR_EN'][port * width:(port + 1) * width] = [module.add('$and', lane, enable)
                                                                       for lane in lanes]
                    moved[gate] += width
            if any(bit in source for bit in pins['RD_CLK'] + pins['WR_CLK']):
                problems.append(f'memory {cell_name} has a gated port that is not a clocked write')
        else:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit in source and cell['port_directions'][pin] == 'input':
                        clock, enable, gate = source[bit]
                        if kind.startswith('$'):
                            problems.append(f'gate {gate} drives {kind} {cell_name}.{pin}')
                        bits[index] = clock
                        passed.append((gate, f'{cell_name}.{pin} ({kind})'))
    # A box pin that was turned into a port sees the free clock
    for port_name, port in module.ports.items():
        for index, bit in enumerate(port['bits']):
            if bit in source:
                clock, enable, gate = source[bit]
                port['bits'][index] = clock
                passed.append((gate, f'port {port_name}'))

    # REPORT
    with open(args.report, 'w') as report:
        for gate in sorted(moved):
            if moved[gate]:
                report.write(f'enable  {gate}  {moved[gate]} register bits\n')
        for gate, load in sorted(passed):
            report.write(f'passed  {gate}  {load}\n')
        for gate in sorted(gate for gate in moved if not moved[gate] and gate not in {g for g, _ in passed}):
            report.write(f'unused  {gate}\n')
        for problem in problems:
            report.write(f'error  {problem}\n')
    if problems:
        for problem in problems:
            print(f'gates_as_enables: {problem}', file=sys.stderr)
        sys.exit(1)
    json.dump(design, open(args.output, 'w'))
    print(f'gates_as_enables: {args.top}: {len(gates)} gates, {sum(moved.values())} register bits '
          f'given enables, {len(passed)} loads passed the clock')


if __name__ == '__main__':
    main()
