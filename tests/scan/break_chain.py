#!/usr/bin/env python3
# ==============================================================================
#  break_chain.py  Copy of a netlist with scan chain faults
# ==============================================================================

import argparse
import re
import sys

SCAN_INPUT = re.compile(r'\.SI\(([^()]*)\)')


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 5 and words[0] == 'flop':
                chains.setdefault(int(words[1]), []).append(words[3])
    return chains


# The instance runs from its master and name to the closing ");".
def find_instance(text, name):
    for pattern in (r'\s\\%s\s+\(' % re.escape(name), r'\s%s\s+\(' % re.escape(name)):
        matches = list(re.finditer(pattern, text))
        if len(matches) == 1:
            start = matches[0].start()
            return start, text.index(');', start) + 2
    sys.exit('break_chain: instance %s not found once' % name)


def scan_input(text, name):
    start, end = find_instance(text, name)
    found = SCAN_INPUT.findall(text[start:end])
    if len(found) != 1:
        sys.exit('break_chain: %s has %d SI connections' % (name, len(found)))
    return found[0]


def connect_scan_input(text, name, net):
    start, end = find_instance(text, name)
    instance = SCAN_INPUT.sub(lambda match: '.SI(%s)' % net, text[start:end])
    return text[:start] + instance + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Write a netlist with broken scan chains.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--faults', required=True,
                        help='lines "cut CHAIN POSITION" or "swap CHAIN POSITION"')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as file:
        text = file.read()

    with open(arguments.faults) as file:
        faults = [line.split('#')[0].split() for line in file]
    for fault in filter(None, faults):
        kind, chain, position = fault[0], int(fault[1]), int(fault[2])
        flops = chains[chain]

        # The flop's scan input is held low, as if its wire were cut.
        if kind == 'cut':
            text = connect_scan_input(text, flops[position], "1'b0")

        # Flops at POSITION and POSITION + 1 trade places, which keeps the
        # chain's length and parity, so only the flop probes can see it.
        elif kind == 'swap':
            if position + 2 >= len(flops):
                sys.exit('break_chain: swap %d %d needs a flop after the pair' % (chain, position))
            first, second, after = flops[position:position + 3]
            nets = [scan_input(text, name) for name in (first, second, after)]
            text = connect_scan_input(text, second, nets[0])
            text = connect_scan_input(text, first, nets[2])
            text = connect_scan_input(text, after, nets[1])

        else:
            sys.exit('break_chain: unknown fault %s' % kind)
        print('break_chain: %s chain %d position %d (%s)' % (kind, chain, position, flops[position]))

    with open(arguments.out, 'w') as file:
        file.write(text)


if __name__ == '__main__':
    main()
