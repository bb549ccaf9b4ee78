#!/usr/bin/env python3
# ==============================================================================
#  unload_flops.py  Registers behind the unknown bits of a scan unload
# ==============================================================================

import argparse
import collections
import re
import sys

UNLOAD = re.compile(r'^UNLOAD scan_out\[(\d+)\] unknown at((?:\s+\d+(?:-\d+)?)+)\s*$')


def read_chains(path):
    chains = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 5 and words[0] == 'flop':
                chains.setdefault(int(words[1]), []).append(words[3])
    if not chains:
        sys.exit('unload_flops: %s holds no chain' % path)
    return chains


# u_front.u_cache.entry_tag_q[3][7]_reg becomes u_front.u_cache.entry_tag_q
def register(name):
    name = re.sub(r'_reg$', '', name.lstrip('\\'))
    return re.sub(r'(\[\d+\])+$', '', name)


def main():
    parser = argparse.ArgumentParser(description='Name the flops that a scan unload found unknown.')
    parser.add_argument('--log', required=True)
    parser.add_argument('--top-chains', required=True)
    parser.add_argument('--slice-chains', required=True)
    parser.add_argument('--instances', nargs='+', required=True)
    arguments = parser.parse_args()

    top = read_chains(arguments.top_chains)
    block = read_chains(arguments.slice_chains)
    ports = {}
    for index, flops in top.items():
        ports[index] = ('hcu', flops)
    for number, instance in enumerate(arguments.instances):
        for index, flops in block.items():
            ports[len(top) + number * len(block) + index] = ('hcu_slice', flops)

    total = collections.Counter()
    for flops_level in (('hcu', top), ('hcu_slice', block)):
        level, chains = flops_level
        for flops in chains.values():
            for name in flops:
                total[level, register(name)] += 1 if level == 'hcu' else len(arguments.instances)

    unknown = collections.Counter()
    lines = 0
    with open(arguments.log) as file:
        for line in file:
            match = UNLOAD.match(line)
            if not match:
                if line.startswith('UNLOAD'):
                    sys.exit('unload_flops: cannot read "%s"' % line.strip())
                continue
            lines += 1
            port = int(match.group(1))
            if port not in ports:
                sys.exit('unload_flops: no chain on scan_out[%d]' % port)
            level, flops = ports[port]
            for span in match.group(2).split():
                first, _, last = span.partition('-')
                for position in range(int(first), int(last or first) + 1):
                    if position >= len(flops):
                        sys.exit('unload_flops: scan_out[%d] unknown at %d, past its %d flops'
                                 % (port, position, len(flops)))
                    unknown[level, register(flops[len(flops) - 1 - position])] += 1

    print('%-10s %-48s %8s %8s' % ('level', 'register', 'unknown', 'flops'))
    for (level, name), count in sorted(unknown.items(), key=lambda item: (-item[1], item[0])):
        print('%-10s %-48s %8d %8d' % (level, name, count, total[level, name]))
    print('unload_flops: %d unknown flops on %d ports' % (sum(unknown.values()), lines))


if __name__ == '__main__':
    main()
