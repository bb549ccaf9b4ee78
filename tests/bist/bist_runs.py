#!/usr/bin/env python3
# ==============================================================================
#  bist_runs.py  BIST runs of the netlists and their result table
# ==============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

BIST_LIMIT = 3000
ORIENTATION = {'N': 'R0', 'FN': 'MY', 'S': 'R180', 'FS': 'MX'}
SLICE_NUMBER = {'u_slice_nw': 0, 'u_slice_ne': 1, 'u_slice_sw': 2, 'u_slice_se': 3}
KINDS = ('none', 'stuck', 'coupling', 'coupling_down')
FAULT_LINE = re.compile(r'^sram fault \((\w+)\) in (\S+), row (\d+) bit (\d+)')

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_runs(path):
    runs = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            if len(words) != 3 or words[1] not in KINDS or not re.fullmatch(r'[0-9a-fA-F]{4}', words[2]):
                sys.exit('bist_runs: %s:%d: cannot read "%s"' % (path, number, line.strip()))
            macro, kind, expected = words[0], words[1], int(words[2], 16)
            if (kind == 'none') != (macro == '-'):
                sys.exit('bist_runs: %s:%d: a fault needs a macro, and only a fault' % (path, number))
            if macro != '-' and not re.fullmatch(r'u_slice_(nw|ne|sw|se)\.u_bank_[0-3]', macro):
                sys.exit('bist_runs: %s:%d: unknown macro %s' % (path, number, macro))
            name = 'none' if kind == 'none' else '%s_%s' % (macro.replace('.', '_'), kind)
            runs.append({'name': name, 'macro': macro, 'kind': kind, 'expected': expected})
    if not runs:
        sys.exit('bist_runs: %s lists no run' % path)
    return runs


def read_orientations(path):
    placed = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'^\s*-\s+(u_slice_\w+)\s+hcu_slice\s+.*\)\s+(\w+)\s*;', line)
            if match:
                placed[match.group(1)] = ORIENTATION.get(match.group(2), match.group(2))
    if sorted(placed) != sorted(SLICE_NUMBER):
        sys.exit('bist_runs: %s places %s, not the four slices' % (path, ', '.join(sorted(placed)) or 'none'))
    return placed


def digest(path):
    with open(path, 'rb') as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]

# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------

def simulate(run, arguments):
    log = os.path.join(arguments.out, run['name'] + '.log')
    command = ['vvp', '-n', arguments.vvp]
    if run['kind'] != 'none':
        command += ['+sram_fault=' + run['macro'], '+sram_fault_kind=' + run['kind']]
    start = time.time()
    with open(log, 'w') as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    run['seconds'] = time.time() - start
    run['status'] = status
    run['log'] = log
    return run


# A run passes when the bench finished cleanly, the fault sits in the named
# macro alone, and BIST_FAIL holds exactly the expected bits.
def judge(run):
    problems = []
    with open(run['log']) as file:
        lines = file.read().splitlines()
    figures = {}
    faults = []
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == 'FIGURE':
            figures[words[1]] = words[2]
        match = FAULT_LINE.match(line)
        if match:
            faults.append(match.groups())
    verdicts = [line for line in lines if line.startswith('BIST SIM ')]

    if run['status'] != 0:
        problems.append('simulator exit %s' % run['status'])
    if not verdicts or verdicts[-1] != 'BIST SIM DONE':
        problems.append('no clean verdict (%s)' % (verdicts[-1] if verdicts else 'none'))
    if run['kind'] == 'none' and faults:
        problems.append('%d faults injected in a fault-free run' % len(faults))
    if run['kind'] != 'none':
        path = '.dut.%s.u_macro' % run['macro']
        if len(faults) != 1 or faults[0][0] != run['kind'] or not faults[0][1].replace('\\', '').endswith(path):
            problems.append('fault not injected in %s alone: %s' % (run['macro'], faults or 'none'))

    run['cycles'] = None
    run['flagged'] = None
    run['reopen'] = None
    try:
        run['cycles'] = int(figures['bist_cycles'])
        run['flagged'] = int(figures['bist_fail'], 16)
        run['reopen'] = int(figures['lane_reopen'])
    except (KeyError, ValueError):
        problems.append('figures bist_cycles, bist_fail and lane_reopen missing or unknown')
    if run['cycles'] is not None and run['cycles'] > BIST_LIMIT:
        problems.append('%d cycles, more than %d' % (run['cycles'], BIST_LIMIT))

    run['mismatch'] = run['flagged'] is not None and run['flagged'] != run['expected']
    if run['mismatch']:
        if run['flagged'] == 0:
            problems.append('no bit flagged, expected %s' % bits_text(run['expected']))
        else:
            problems.append('flagged %s, expected %s' % (bits_text(run['flagged']), bits_text(run['expected'])))
    run['problems'] = problems
    return run


def bits_text(value):
    bits = [str(bit) for bit in range(16) if value >> bit & 1]
    return ', '.join(bits) if bits else 'none'

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

FAULT_TEXT = {'none': 'none', 'stuck': 'stuck-at 1', 'coupling': 'coupling, upward',
              'coupling_down': 'coupling, downward'}


def number(value):
    return '{:,}'.format(value) if value is not None else 'n/r'


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else '%s to %s' % (number(low), number(high))


def banner(arguments):
    return ['.. Generated by tests/bist/bist_runs.py (make bist-sim) from the netlists of the build',
            '   of commit %s: %s (sha256 %s) and %s (sha256 %s).'
            % (arguments.commit, arguments.top_netlist, digest(arguments.top_netlist),
               arguments.slice_netlist, digest(arguments.slice_netlist)),
            '']


def write_table(path, runs, placed, arguments, seconds):
    header = ('Macro instance', 'Slice', 'Fault', 'Expected bit', 'Bit flagged', 'Done read', '``lane_ready``',
              'Result')
    rows = []
    for run in runs:
        macro = run['macro'] if run['macro'] != '-' else 'none'
        slice_name = run['macro'].split('.')[0]
        rows.append(('``%s``' % macro if macro != 'none' else macro,
                     placed.get(slice_name, '') if macro != 'none' else '',
                     FAULT_TEXT[run['kind']],
                     bits_text(run['expected']),
                     bits_text(run['flagged']) if run['flagged'] is not None else 'n/r',
                     number(run['cycles']),
                     number(run['reopen']),
                     'pass' if not run['problems'] else 'FAIL'))
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = ' '.join('=' * width for width in widths)

    def line(row):
        return ' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    failed = sum(1 for run in runs if run['problems'])
    lines = banner(arguments)
    lines += ['``make bist-sim`` ran the %d runs, %d at a time, in %s s after a compile of %s s, and %d passed.'
              ' Each run took %s s.'
              % (len(runs), arguments.jobs, number(round(seconds)), number(arguments.compile_seconds),
                 len(runs) - failed, span([round(run['seconds']) for run in runs])),
              '',
              rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, '']
    os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
    with open(path + '.part', 'w') as file:
        file.write('\n'.join(lines))
    os.replace(path + '.part', path)


# One line per run for the tables of other documents
def write_results(path, runs, arguments):
    lines = ['# commit %s' % arguments.commit,
             '# netlist %s %s' % (arguments.top_netlist, digest(arguments.top_netlist)),
             '# netlist %s %s' % (arguments.slice_netlist, digest(arguments.slice_netlist)),
             '# name kind expected flagged cycles reopen seconds result']
    for run in runs:
        lines.append('%s %s %04x %s %s %s %d %s' % (
            run['name'], run['kind'], run['expected'],
            '%04x' % run['flagged'] if run['flagged'] is not None else 'n/r',
            run['cycles'] if run['cycles'] is not None else 'n/r',
            run['reopen'] if run['reopen'] is not None else 'n/r',
            round(run['seconds']), 'pass' if not run['problems'] else 'FAIL'))
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Run the BIST simulations and check BIST_FAIL.')
    parser.add_argument('--vvp', required=True, help='compiled testbench')
    parser.add_argument('--runs', required=True, help='runs and their expected BIST_FAIL')
    parser.add_argument('--def', dest='def_file', required=True, help="top's DEF, for the slice orientations")
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--commit', required=True, help='commit of the flow that wrote the netlists')
    parser.add_argument('--out', required=True, help='folder for the logs')
    parser.add_argument('--table', required=True, help='reStructuredText table to write')
    parser.add_argument('--compile-seconds', type=int, required=True, help='time of the testbench compile')
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--timeout', type=int, default=900, help='seconds per run')
    arguments = parser.parse_args()

    for path in (arguments.vvp, arguments.runs, arguments.def_file, arguments.top_netlist,
                 arguments.slice_netlist):
        if not os.path.isfile(path):
            print('bist_runs: missing %s' % path)
            return 2
    runs = read_runs(arguments.runs)
    placed = read_orientations(arguments.def_file)
    os.makedirs(arguments.out, exist_ok=True)

    # Every coupling kind must be seen in a slice of each orientation.
    for kind in ('coupling', 'coupling_down'):
        seen = {placed[run['macro'].split('.')[0]] for run in runs if run['kind'] == kind}
        if any(run['kind'] == kind for run in runs) and not {'R0', 'MY'} <= seen:
            print('bist_runs: %s faults run only in %s slices' % (kind, ', '.join(sorted(seen))))
            return 2

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda run: simulate(run, arguments), runs))
    seconds = time.time() - start
    runs = [judge(run) for run in finished]

    for run in runs:
        print('%-34s %-13s expected %-6s flagged %-6s cycles %-5s reopen %-5s %4.0f s %s'
              % (run['name'], run['kind'], bits_text(run['expected']),
                 bits_text(run['flagged']) if run['flagged'] is not None else 'n/r',
                 run['cycles'] if run['cycles'] is not None else 'n/r',
                 run['reopen'] if run['reopen'] is not None else 'n/r', run['seconds'],
                 'pass' if not run['problems'] else 'FAIL'))
    write_results(os.path.join(arguments.out, 'results.txt'), runs, arguments)

    # A run that could not be judged leaves the table as it was, so that no
    # table holds a figure that was not read.
    unjudged = [run for run in runs if any(not (run['mismatch'] and problem.startswith(('no bit', 'flagged')))
                                           for problem in run['problems'])]
    if unjudged:
        print('bist_runs: table %s not written, %d runs not judged' % (arguments.table, len(unjudged)))
    else:
        write_table(arguments.table, runs, placed, arguments, seconds)
        print('bist_runs: table written to %s' % arguments.table)

    # A mismatch of BIST_FAIL is the check's own verdict (exit 1). A run
    # that did not finish cleanly exits 2.
    status = 0
    for run in runs:
        for problem in run['problems']:
            kind = 'MISMATCH' if run['mismatch'] and problem.startswith(('no bit', 'flagged')) else 'ERROR'
            print('BIST CHECK %s %s: %s (%s)' % (kind, run['name'], problem, run['log']))
            status = max(status, 1 if kind == 'MISMATCH' else 2)
    failed = sum(1 for run in runs if run['problems'])
    if status == 0:
        print('BIST CHECK PASS %d runs' % len(runs))
    else:
        print('BIST CHECK FAIL %d of %d runs' % (failed, len(runs)))
    return status


if __name__ == '__main__':
    sys.exit(main())
