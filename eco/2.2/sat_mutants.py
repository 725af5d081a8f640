#!/usr/bin/env python3
"""Mutants of release 2.2's new logic, each run against the bench runs that
must catch it.

Each mutant is one edit of the patched copy's RTL. A copy of the patched
sources gets the edit, the copy's own make bench runs the listed runs, and
the mutant counts as caught when one of them fails. The sign-off's mutant
draw seldom falls on these few lines, so they are listed here one by one.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

TAP = 'rtl/nlic_tap.sv'
REGS = 'rtl/nlic_regs.sv'

# Name, file, text, replacement, runs that must catch it
MUTANTS = [
    ('never_set', REGS, 'end else if (saturation) begin', 'end else if (1\'b0) begin',
     ['test=stalls,seed=1,passes=2']),
    ('clear_on_bit_14', REGS, '(address == ADDRESS_STATUS) & write_data[15];',
     '(address == ADDRESS_STATUS) & write_data[14];', ['test=stalls,seed=1,passes=2']),
    ('clear_on_any_status_write', REGS, '(address == ADDRESS_STATUS) & write_data[15];',
     '(address == ADDRESS_STATUS);', ['test=stalls,seed=1,passes=2']),
    ('clear_wins', REGS, 'end else if (saturation) begin',
     'end else if (saturation & !saturation_clear) begin', ['test=sat_probe']),
    ('restart_clears', REGS, 'end else if (saturation_clear) begin',
     'end else if (saturation_clear | restart) begin', ['test=restart']),
    ('read_bit_lost', REGS, 'register_value = {16\'d0, saturated, mark_err,',
     'register_value = {16\'d0, 1\'b0, mark_err,', ['test=stalls,seed=1,passes=2']),
    ('old_id', REGS, "BLOCK_ID = 32'h4E4C_0003;", "BLOCK_ID = 32'h4E4C_0002;", ['test=ahb']),
    ('set_a_cycle_late', REGS, 'end else if (saturation) begin',
     'end else if (saturation_late) begin', ['test=sat_probe']),
    ('update_unqualified', TAP, 'saturation <= step_update & !access_write &',
     'saturation <= !access_write &', ['test=rates']),
    ('compare_at_limit', TAP, 'return (sum > 20\'sd131071) | (sum < -20\'sd131072);',
     'return (sum >= 20\'sd131071) | (sum < -20\'sd131072);', ['test=ahb']),
]

# The late set needs a register of its own
LATE = ('  logic        saturated;\n',
        '  logic        saturated;\n  logic        saturation_late;\n\n'
        '  always_ff @(posedge clk) begin\n    saturation_late <= saturation;\n  end\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--source', required=True, help='patched copy')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', default='4')
    parser.add_argument('--only', nargs='*', help='names of the mutants to run')
    args = parser.parse_args()

    source = Path(args.source)
    work = Path(args.work)
    survivors = []
    for name, file, text, replacement, runs in MUTANTS:
        if args.only and name not in args.only:
            continue
        copy = work / name
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(source, copy)
        path = copy / file
        code = path.read_text()
        if code.count(text) != 1:
            sys.exit(f'sat_mutants: {name}: "{text}" is not in {file} exactly once')
        code = code.replace(text, replacement)
        if name == 'set_a_cycle_late':
            if code.count(LATE[0]) != 1:
                sys.exit(f'sat_mutants: {name}: no single declaration of saturated in {file}')
            code = code.replace(LATE[0], LATE[1])
        path.write_text(code)
        log = work / f'{name}.log'
        with open(log, 'w') as out:
            result = subprocess.run(['make', '--no-print-directory', '-C', str(copy), '-f', 'tb/bench.mk', 'bench',
                                     f'BENCH_DIR={copy.resolve()}/tb-build', f'THREADS={args.threads}',
                                     'BENCH_RUNS=' + ' '.join(runs)], stdout=out, stderr=subprocess.STDOUT)
        lines = log.read_text().splitlines()
        built = any(' passed, ' in line for line in lines)
        if not built:
            sys.exit(f'sat_mutants: {name}: the bench did not build or run; see {log}')
        failed = [line for line in lines if 'FAILED' in line]
        if result.returncode != 0 and failed:
            print(f'{name:28s} caught by {failed[0].split()[0]}: {" ".join(failed[0].split()[4:])[:120]}')
        else:
            print(f'{name:28s} SURVIVED {" ".join(runs)}')
            survivors.append(name)
        shutil.rmtree(copy / 'tb-build', ignore_errors=True)
    if survivors:
        sys.exit(f'sat_mutants: {len(survivors)} survivors: {" ".join(survivors)}')
    print('sat_mutants: every mutant caught')


if __name__ == '__main__':
    main()
