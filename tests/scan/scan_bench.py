#!/usr/bin/env python3
# ==============================================================================
#  scan_bench.py  Chain tables and probes for the scan testbench
# ==============================================================================

import argparse
import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;')
MODULE = re.compile(r'^\s*module\s+(\w+)')

# Ports that the testbench drives itself; every other input is held low.
DRIVEN = {'clk': 'clk', 'rst_n': 'rst_n', 'test_mode': 'test_mode', 'scan_en': 'scan_en',
          'scan_in': 'scan_in', 'scan_out': 'scan_out'}

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'chain':
                index, scan_in, scan_out, length, parity = words[1:6]
                chains.append({'index': int(index), 'scan_in': scan_in, 'scan_out': scan_out,
                               'length': int(length), 'parity': int(parity), 'flops': []})
            elif words[0] == 'flop':
                index, position, name, parity = words[1:5]
                chain = chains[-1]
                if int(index) != chain['index'] or int(position) != len(chain['flops']):
                    sys.exit('scan_bench: %s: flop %s out of order' % (path, name))
                chain['flops'].append((name, int(parity)))
    for chain in chains:
        if chain['length'] != len(chain['flops']):
            sys.exit('scan_bench: %s: chain %d lists %d flops for length %d'
                     % (path, chain['index'], len(chain['flops']), chain['length']))
        if not re.fullmatch(r'scan_in\[%d\]' % chain['index'], chain['scan_in']):
            sys.exit('scan_bench: %s: chain %d starts at %s' % (path, chain['index'], chain['scan_in']))
    if not chains:
        sys.exit('scan_bench: %s holds no chain' % path)
    return chains


def read_netlist(path, top):
    ports = []
    flops = {}
    module = None
    with open(path) as file:
        for line in file:
            header = MODULE.match(line)
            if header:
                module = header.group(1)
                continue
            if module != top:
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                width = int(msb) - int(lsb) + 1 if msb else 1
                ports.append((direction, name, width))
                continue
            instance = INSTANCE.match(line)
            if instance and re.match(r'(SDF|DFF)', instance.group(1)):
                flops[instance.group(2).lstrip('\\')] = instance.group(1)
    if not ports:
        sys.exit('scan_bench: %s has no module %s' % (path, top))
    return ports, flops


# Every scan flop of a netlist must sit on a chain of its file.
def compare(label, chains, flops):
    listed = {name for chain in chains for name, _ in chain['flops']}
    missing = sorted(listed - flops.keys())
    plain = sorted(name for name in listed & flops.keys() if not flops[name].startswith('SDF'))
    off_chain = sorted(name for name, master in flops.items()
                       if master.startswith('SDF') and name not in listed)
    others = sorted(name for name, master in flops.items() if not master.startswith('SDF'))
    print('scan_bench: %s: %d scan flops on %d chains, %d other flops%s'
          % (label, len(listed), len(chains), len(others),
             (' (%s)' % ', '.join(others)) if others else ''))
    faults = []
    if missing:
        faults.append('%d listed flops are not in the netlist, first %s' % (len(missing), missing[0]))
    if plain:
        faults.append('%d listed flops are not scan flops, first %s' % (len(plain), plain[0]))
    if off_chain:
        faults.append('%d scan flops are on no chain, first %s' % (len(off_chain), off_chain[0]))
    for fault in faults:
        print('scan_bench: %s: %s' % (label, fault))
    return not faults

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------

def escaped(name):
    return '\\' + name + ' '


# Icarus takes no unpacked array parameter, so the tables are variables.
def write_tables(path, chains, ports):
    flops = [flop for chain in chains for flop in chain['flops']]
    first = []
    count = 0
    for chain in chains:
        first.append(count)
        count += chain['length']

    # Verilator reads at most 40,000 tokens on a line.
    def array(values):
        values = [str(value) for value in values]
        lines = [', '.join(values[start:start + 16]) for start in range(0, len(values), 16)]
        return "'{" + ',\n    '.join(lines) + '}'

    scan_width = dict((name, width) for _, name, width in ports)['scan_in']
    with open(path, 'w') as file:
        file.write('// Generated by tests/scan/scan_bench.py\n\n')
        file.write('localparam int CHAINS     = %d;\n' % len(chains))
        file.write('localparam int FLOPS      = %d;\n' % len(flops))
        file.write('localparam int LONGEST    = %d;\n' % max(chain['length'] for chain in chains))
        file.write('localparam int SCAN_PORTS = %d;\n' % scan_width)
        file.write('localparam bit TEST_MODE  = %d;\n\n' % any(name == 'test_mode' for _, name, _ in ports))
        file.write('int    chain_port   [CHAINS] = %s;\n' % array(c['port'] for c in chains))
        file.write('int    chain_length [CHAINS] = %s;\n' % array(c['length'] for c in chains))
        file.write('bit    chain_parity [CHAINS] = %s;\n' % array(c['parity'] for c in chains))
        file.write('int    chain_first  [CHAINS] = %s;\n' % array(first))
        file.write('string chain_name   [CHAINS] = %s;\n' % array('"%s"' % c['name'] for c in chains))
        file.write('bit    flop_parity  [FLOPS]  = %s;\n' % array(p for _, p in flops))
        file.write('string flop_name    [FLOPS]  = %s;\n' % array('"%s"' % name for name, _ in flops))


# The flops are read in a task, in the strobe cycle alone. Continuous
# assignments into one wide vector would make Icarus rebuild the vector on
# every flop change.
def write_unit(path, top, ports, chains):
    with open(path, 'w') as file:
        file.write('// Generated by tests/scan/scan_bench.py\n\n')
        connections = []
        for direction, name, width in ports:
            if name in DRIVEN:
                connections.append('.%s(%s)' % (name, DRIVEN[name]))
            elif direction == 'input':
                connections.append(".%s(%d'b0)" % (name, width))
            else:
                connections.append('.%s()' % name)
        file.write('%s dut (\n  %s\n);\n\n' % (top, ',\n  '.join(connections)))
        file.write('logic [FLOPS-1:0] flop_qn;\n\n')
        file.write('task automatic sample_flops();\n')
        index = 0
        for chain in chains:
            for name, _ in chain['flops']:
                file.write('  flop_qn[%d] = %s.%s.QN;\n' % (index, chain['path'], escaped(name)))
                index += 1
        file.write('endtask\n')

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write the chain tables and probes of one level.')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help="the level's scan_chains.txt")
    parser.add_argument('--block', default=None, help='module of a hardened block')
    parser.add_argument('--block-netlist', default=None)
    parser.add_argument('--block-chains', default=None)
    parser.add_argument('--instances', nargs='*', default=[],
                        help='block instances, in the order of their scan ports')
    parser.add_argument('--out', required=True, help='folder for scan_tables.svh and scan_unit.svh')
    arguments = parser.parse_args()

    ports, flops = read_netlist(arguments.netlist, arguments.top)
    names = {name for _, name, _ in ports}
    for name in ('clk', 'scan_en', 'scan_in', 'scan_out'):
        if name not in names:
            sys.exit('scan_bench: %s has no port %s' % (arguments.top, name))

    level_chains = read_chains(arguments.chains)
    good = compare(arguments.top, level_chains, flops)
    chains = []
    for chain in level_chains:
        chains.append(dict(chain, port=chain['index'], name=arguments.top, path='dut'))

    # A block's chains follow the level's own on the scan ports, one group
    # of ports for each instance.
    if arguments.instances:
        block_ports, block_flops = read_netlist(arguments.block_netlist, arguments.block)
        block_chains = read_chains(arguments.block_chains)
        good = compare(arguments.block, block_chains, block_flops) and good
        block_width = dict((name, width) for _, name, width in block_ports)['scan_in']
        for number, instance in enumerate(arguments.instances):
            for chain in block_chains:
                chains.append(dict(chain, port=len(level_chains) + number * block_width + chain['index'],
                                   name=instance, path='dut.' + instance))

    scan_width = dict((name, width) for _, name, width in ports)['scan_in']
    used = sorted(chain['port'] for chain in chains)
    if used != list(range(scan_width)):
        sys.exit('scan_bench: %d chains for %d scan ports' % (len(chains), scan_width))
    if not good:
        sys.exit('scan_bench: the chain files do not match the netlists')

    os.makedirs(arguments.out, exist_ok=True)
    write_tables(os.path.join(arguments.out, 'scan_tables.svh'), chains, ports)
    write_unit(os.path.join(arguments.out, 'scan_unit.svh'), arguments.top, ports, chains)
    print('scan_bench: %d chains, %d flops, longest %d'
          % (len(chains), sum(chain['length'] for chain in chains), max(chain['length'] for chain in chains)))


if __name__ == '__main__':
    main()
