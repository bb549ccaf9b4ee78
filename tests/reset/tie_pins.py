#!/usr/bin/env python3
# ==============================================================================
#  tie_pins.py  Copy of a netlist with instance pins tied
# ==============================================================================

import argparse
import re
import sys


# The instance runs from its master and name to the closing ");".
def find_instance(text, name):
    for pattern in (r'\s\\%s\s+\(' % re.escape(name), r'\s%s\s+\(' % re.escape(name)):
        matches = list(re.finditer(pattern, text))
        if len(matches) == 1:
            start = matches[0].start()
            return start, text.index(');', start) + 2
    sys.exit('tie_pins: instance %s not found once' % name)


def main():
    parser = argparse.ArgumentParser(description='Write a netlist with some instance pins tied.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--ties', required=True, help='lines "INSTANCE PIN VALUE"')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    with open(arguments.ties) as file:
        ties = [line.split('#')[0].split() for line in file]
    ties = [tie for tie in ties if tie]
    if not ties:
        sys.exit('tie_pins: %s lists no pin' % arguments.ties)
    for tie in ties:
        if len(tie) != 3:
            sys.exit('tie_pins: cannot read "%s"' % ' '.join(tie))
        name, pin, value = tie
        start, end = find_instance(text, name)
        connection = re.compile(r'\.%s\(([^()]*)\)' % re.escape(pin))
        found = connection.findall(text[start:end])
        if len(found) != 1:
            sys.exit('tie_pins: %s has %d connections of pin %s' % (name, len(found), pin))
        instance = connection.sub(lambda match: '.%s(%s)' % (pin, value), text[start:end])
        text = text[:start] + instance + text[end:]
        print('tie_pins: %s.%s tied to %s, was %s' % (name, pin, value, found[0].strip()))

    with open(arguments.out, 'w') as file:
        file.write(text)


if __name__ == '__main__':
    main()
