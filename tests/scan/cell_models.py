#!/usr/bin/env python3
# ==============================================================================
#  cell_models.py  Zero-delay Verilog cell models from Liberty
# ==============================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')

# ------------------------------------------------------------------------------
#  Liberty reading
# ------------------------------------------------------------------------------

# Only the groups and attributes that define function are kept. Timing and
# power tables are skipped by brace depth alone.
CELL_KEYS = {'clock_gating_integrated_cell'}
PIN_KEYS = {'direction', 'function', 'state_function', 'clock_gate_clock_pin',
            'clock_gate_enable_pin', 'clock_gate_test_pin'}
STATE_KEYS = {'clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1',
              'enable', 'data_in'}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    with opener(path, 'rt') as file:
        for line in file:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2)
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = None if name in cells else {'name': name, 'pins': [], 'state': None}
                    if cell:
                        cells[name] = cell
                elif cell and len(stack) == 3 and kind == 'pin':
                    cell['pins'].append({'name': name})
                elif cell and len(stack) == 3 and kind in ('ff', 'latch', 'statetable'):
                    variables = [word.strip() for word in name.split(',')]
                    cell['state'] = {'kind': kind, 'variables': variables}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell and len(stack) >= 2:
                    key, value = attribute.groups()
                    if len(stack) == 2 and key in CELL_KEYS:
                        cell[key] = value
                    elif len(stack) == 3 and stack[2] == 'pin' and key in PIN_KEYS:
                        cell['pins'][-1][key] = value
                    elif len(stack) == 3 and stack[2] in ('ff', 'latch') and key in STATE_KEYS:
                        cell['state'][key] = value
            stack += ['?'] * (line.count('{') - (1 if group else 0))
            del stack[len(stack) - line.count('}'):]
            if len(stack) < 2:
                cell = None


def read_lef_macros(path):
    macros = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
                macros[name] = []
            elif name and len(words) >= 2 and words[0] == 'PIN':
                macros[name].append(words[1])
            elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
                name = None
    return macros

# ------------------------------------------------------------------------------
#  Boolean functions
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError('cannot read function "%s"' % text)
        tokens.append(match.group(1))
        position = match.end()
    return tokens


# Precedence, from loosest: | (+), & (* or juxtaposition), ^, then ! and '.
def to_verilog(text, names):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def parse_xor():
        operands = [parse_unary()]
        while peek() == '^':
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def parse_unary():
        if peek() == '!':
            take()
            return '~' + parse_unary()
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = '~' + operand
        return operand

    def parse_primary():
        token = take()
        if token == '(':
            inner = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function "%s"' % text)
            return inner
        if token in ('0', '1'):
            return "1'b" + token
        if token not in names:
            raise ValueError('unknown name %s in "%s"' % (token, text))
        return token

    result = parse_or()
    if position != len(tokens):
        raise ValueError('cannot read function "%s"' % text)
    return result


# A set or reset term must be one pin, active high or low.
def async_edge(text, names):
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_]\w*)\s*', text)
    if not match or match.group(2) not in names:
        raise ValueError('unsupported asynchronous term "%s"' % text)
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


def clock_edge(text, names):
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_]\w*)\s*', text)
    if not match or match.group(2) not in names:
        raise ValueError('unsupported clock "%s"' % text)
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)

# ------------------------------------------------------------------------------
#  Modules
# ------------------------------------------------------------------------------

def cell_module(cell):
    pins = [pin for pin in cell['pins'] if pin.get('direction') in ('input', 'output')]
    inputs = [pin['name'] for pin in pins if pin['direction'] == 'input']
    outputs = [pin for pin in pins if pin['direction'] == 'output']
    names = set(inputs)
    body = []
    state = cell['state']

    if state and state['kind'] == 'ff':
        stored, inverse = state['variables']
        names |= {stored, inverse}
        body.append('  reg %s;' % stored)
        body.append('  wire %s = ~%s;' % (inverse, stored))
        next_state = to_verilog(state['next_state'], set(inputs))
        edges = [clock_edge(state['clocked_on'], names)]
        branches = []
        clear = state.get('clear')
        preset = state.get('preset')
        if clear and preset:
            both = {'L': "1'b0", 'H': "1'b1"}.get(state.get('clear_preset_var1'), "1'b0")
            branches.append('if (%s & %s) %s <= %s;'
                            % (to_verilog(clear, names), to_verilog(preset, names), stored, both))
        if clear:
            edges.append(async_edge(clear, names))
            branches.append('if (%s) %s <= 1\'b0;' % (to_verilog(clear, names), stored))
        if preset:
            edges.append(async_edge(preset, names))
            branches.append('if (%s) %s <= 1\'b1;' % (to_verilog(preset, names), stored))
        branches.append('%s <= %s;' % (stored, next_state))
        body.append('  always @(%s)' % ' or '.join(edges))
        body.append('    ' + '\n    else '.join(branches))

    elif state and state['kind'] == 'latch':
        stored, inverse = state['variables']
        names |= {stored, inverse}
        body.append('  reg %s;' % stored)
        body.append('  wire %s = ~%s;' % (inverse, stored))
        body.append('  always_latch')
        body.append('    if (%s) %s = %s;' % (to_verilog(state['enable'], set(inputs)), stored,
                                              to_verilog(state['data_in'], set(inputs))))

    elif cell.get('clock_gating_integrated_cell', '').startswith('latch_posedge'):
        role = {}
        for pin in pins:
            for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin'):
                if pin.get(key) == 'true':
                    role[key] = pin['name']
        if 'clock_gate_clock_pin' not in role or 'clock_gate_enable_pin' not in role:
            raise ValueError('clock gate without clock or enable pin')
        enable = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            enable += ' | ' + role['clock_gate_test_pin']
        internal = state['variables'][0] if state else 'IQ'
        names.add(internal)
        body.append('  reg %s;' % internal)
        body.append('  always_latch')
        body.append('    if (!%s) %s = %s;' % (role['clock_gate_clock_pin'], internal, enable))

    elif state:
        raise ValueError('unsupported %s group' % state['kind'])

    for pin in outputs:
        function = pin.get('function') or pin.get('state_function')
        if not function:
            raise ValueError('output %s has no function' % pin['name'])
        body.append('  assign %s = %s;' % (pin['name'], to_verilog(function, names)))

    lines = ['module %s (%s);' % (cell['name'], ', '.join(pin['name'] for pin in pins))]
    lines += ['  input %s;' % name for name in inputs]
    lines += ['  output %s;' % pin['name'] for pin in outputs]
    return '\n'.join(lines + body + ['endmodule', ''])

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of Liberty cells.')
    parser.add_argument('--lef', action='append', default=[],
                        help='cell LEF; its macros without a Liberty cell become empty modules')
    parser.add_argument('--out', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    modules = []
    skipped = []
    for name in sorted(cells):
        try:
            modules.append(cell_module(cells[name]))
        except ValueError as error:
            skipped.append('%s: %s' % (name, error))

    # Physical cells (taps, fillers, decaps) carry supply pins only.
    physical = 0
    for path in arguments.lef:
        for name, pins in sorted(read_lef_macros(path).items()):
            if name in cells:
                continue
            if set(pins) <= {'VDD', 'VSS'}:
                modules.append('module %s ();\nendmodule\n' % name)
                cells[name] = None
                physical += 1
            else:
                skipped.append('%s: LEF macro with signal pins and no Liberty cell' % name)

    with open(arguments.out, 'w') as file:
        file.write('// Generated by tests/scan/cell_models.py from the kit\'s Liberty files\n\n')
        file.write('`timescale 1ns/1ps\n\n')
        file.write('\n'.join(modules))

    for line in skipped:
        print('cell_models: skipped %s' % line, file=sys.stderr)
    print('cell_models: %d cells, %d physical cells, %d skipped, written to %s'
          % (len(modules) - physical, physical, len(skipped), arguments.out))


if __name__ == '__main__':
    main()
