#!/usr/bin/env python3
"""Mutants of release 4.0's timing changes, each run against the runs that
must catch it.

Each mutant is one edit of the RTL in a copy of the sources. The sign-off
bench (design.json's files) runs the mutant's runs, and the mutant counts as
caught when one of them fails. A survivor goes on to make bench's probe runs
(the sign-off configuration's extra bench) and then, where it names one, to
an equivalence proof of tests/mutants, whose patch must make the same edit.
"""

import argparse
import difflib
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TAP = 'rtl/nlic_tap.sv'

# Runs of the sign-off bench, and those of the probe bench, by name
SIGNOFF = 'signoff'
PROBES = 'probes'

# Name, file, text, replacement, runs, proof
MUTANTS = [
    # Cross factors with the wrong sign, one leg at a time
    ('factor_re_kernel_sign', TAP, 'factor_re <= slot[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= slot[2] ? phi_difference : -phi_negated_sum;', SIGNOFF, None),
    ('factor_re_update_sign', TAP, 'factor_re <= slot[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= slot[2] ? -phi_difference : phi_negated_sum;', SIGNOFF, None),
    ('factor_im_kernel_sign', TAP, 'factor_im <= slot[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= slot[2] ? phi_negated_sum : -phi_difference;', SIGNOFF, None),
    ('factor_im_update_sign', TAP, 'factor_im <= slot[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= slot[2] ? -phi_negated_sum : phi_difference;', SIGNOFF, None),
    ('negated_sum_sign', TAP, 'assign phi_negated_sum = -(18\'(phi_re) + 18\'(phi_im));',
     'assign phi_negated_sum = 18\'(phi_re) + 18\'(phi_im);', SIGNOFF, None),
    ('difference_sign', TAP, 'assign phi_difference = 18\'(phi_im) - 18\'(phi_re);',
     'assign phi_difference = 18\'(phi_re) - 18\'(phi_im);', SIGNOFF, None),

    # A factor folded into 17 bits wraps +65,536 to -65,536
    ('negated_sum_17_bits', TAP, 'assign phi_negated_sum = -(18\'(phi_re) + 18\'(phi_im));',
     'assign phi_negated_sum = 18\'(17\'(-(18\'(phi_re) + 18\'(phi_im))));', SIGNOFF, None),

    # Factor selection stuck at the kernel's or the update's choice
    ('factor_re_kernel_stuck', TAP, 'factor_re <= slot[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= phi_negated_sum;', SIGNOFF, None),
    ('factor_re_update_stuck', TAP, 'factor_re <= slot[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= phi_difference;', SIGNOFF, None),
    ('factor_im_kernel_stuck', TAP, 'factor_im <= slot[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= phi_difference;', SIGNOFF, None),
    ('factor_im_update_stuck', TAP, 'factor_im <= slot[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= phi_negated_sum;', SIGNOFF, None),
]


def run_name(plusargs):
    return ','.join(word.lstrip('+') for word in plusargs.split())


def load_benches(source):
    design = json.loads((source / 'design.json').read_text())
    config = tomllib.loads((source / 'signoff/nlic.toml').read_text())
    extra = config.get('extra_bench', [])
    if len(extra) != 1:
        sys.exit(f'timing_mutants: expected one extra bench in signoff/nlic.toml, found {len(extra)}')
    return {
        SIGNOFF: (design['bench']['files'], [run_name(p) for p in design['bench']['plusargs']]),
        PROBES: (extra[0]['files'], [run_name(p) for p in extra[0]['plusargs']]),
    }


def runs_of(mutant, benches):
    runs = mutant[4]
    if runs == SIGNOFF:
        return list(benches[SIGNOFF][1])
    return list(runs)


def mutated(source, name, file, text, replacement):
    code = (source / file).read_text()
    if code.count(text) != 1:
        sys.exit(f'timing_mutants: {name}: "{text}" is not in {file} exactly once')
    return code.replace(text, replacement)


# Every mutant's edit, runs and proof are checked before anything is built
def check(selected, source, benches):
    known = set(benches[SIGNOFF][1]) | set(benches[PROBES][1])
    for mutant in selected:
        name, file, text, replacement, _, proof = mutant
        code = mutated(source, name, file, text, replacement)
        for run in runs_of(mutant, benches):
            if run not in known:
                sys.exit(f'timing_mutants: {name}: no run named {run} in design.json or the extra bench')
        if proof:
            check_proof(source, name, file, code, proof)


# The proof's patch must give the file that the edit gives
def check_proof(source, name, file, code, proof):
    patch = source / 'tests/mutants' / f'{proof}.patch'
    if not patch.exists():
        sys.exit(f'timing_mutants: {name}: no proof patch {patch}')
    scratch = Path(subprocess.run(['mktemp', '-d'], capture_output=True, text=True, check=True).stdout.strip())
    try:
        shutil.copytree(source / 'rtl', scratch / 'rtl')
        result = subprocess.run(['patch', '-s', '-d', str(scratch), '-p1', '--no-backup-if-mismatch', '-i',
                                 str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f'timing_mutants: {name}: {patch} does not apply: {result.stdout}{result.stderr}')
        patched = (scratch / file).read_text()
    finally:
        shutil.rmtree(scratch)
    if patched != code:
        difference = ''.join(difflib.unified_diff(code.splitlines(True), patched.splitlines(True), 'edit', 'patch'))
        sys.exit(f'timing_mutants: {name}: {patch} makes another change than the edit\n{difference}')


def build(source, copy, bench, files, threads):
    folder = copy / bench
    rtl = ' '.join(str(path) for path in sorted((copy / 'rtl').glob('*.sv')))
    log = copy / f'{bench}-build.log'
    with open(log, 'w') as out:
        result = subprocess.run(['make', '--no-print-directory', '-C', str(source), '-f', 'tb/bench.mk', 'bench-build',
                                 f'BENCH_DIR={folder}', f'BENCH_RTL={rtl}', f'BENCH_SOURCES={" ".join(files)}',
                                 f'THREADS={threads}'], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f'timing_mutants: {copy.name}: the {bench} bench did not build; see {log}')
    return folder


# One make bench call a run, so that each run is judged as make bench judges it
def run_all(source, copy, folder, files, runs):
    failed = []
    lines = []
    for run in runs:
        result = subprocess.run(['make', '--no-print-directory', '-C', str(source), '-f', 'tb/bench.mk', 'bench',
                                 f'BENCH_DIR={folder}', f'BENCH_SOURCES={" ".join(files)}', f'BENCH_RUNS={run}',
                                 '-o', str(folder / 'obj/nlic_tb')], capture_output=True, text=True)
        output = result.stdout + result.stderr
        lines.append(output)
        if '1 passed, 0 failed' in output and result.returncode == 0:
            continue
        if '0 passed, 1 failed' not in output:
            sys.exit(f'timing_mutants: {copy.name}: run {run} gave no verdict:\n{output}')
        failed.append((run, output.splitlines()[0].split(None, 3)[-1]))
    (copy / f'{folder.name}-runs.log').write_text(''.join(lines))
    return failed


def prove(source, name, proof, threads):
    target = f'build/mutants/{proof}/answer'
    log = source / 'build' / f'{name}-proof.log'
    with open(log, 'w') as out:
        result = subprocess.run(['make', '--no-print-directory', '-C', str(source), target, f'THREADS={threads}'],
                                stdout=out, stderr=subprocess.STDOUT)
    answer_file = source / target
    if result.returncode != 0 or not answer_file.exists():
        return 'no answer', f'the proof did not run; see {log}'
    answer = answer_file.read_text().splitlines()
    return answer[0], answer[1] if len(answer) > 1 else ''


def report(results, name, started, outcome):
    seconds = time.monotonic() - started
    print(f'{name:26s} {seconds:5.0f} s  {outcome}', flush=True)
    with open(results, 'a') as out:
        out.write(f'{name}\t{seconds:.0f}\t{outcome}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--source', default='.', help='root of the sources')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', default='4')
    parser.add_argument('--only', nargs='*', help='names of the mutants to run')
    args = parser.parse_args()

    source = Path(args.source).resolve()
    work = Path(args.work).resolve()
    benches = load_benches(source)
    selected = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.only and len(selected) != len(set(args.only)):
        unknown = set(args.only) - {m[0] for m in selected}
        sys.exit(f'timing_mutants: no mutant named {" ".join(sorted(unknown))}')
    check(selected, source, benches)

    undecided = []
    work.mkdir(parents=True, exist_ok=True)
    results = work / 'results.tsv'
    results.write_text('')
    for mutant in selected:
        name, file, text, replacement, _, proof = mutant
        started = time.monotonic()
        copy = work / name
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(source / 'rtl', copy / 'rtl')
        (copy / file).write_text(mutated(source, name, file, text, replacement))

        runs = runs_of(mutant, benches)
        signoff_runs = [run for run in runs if run in benches[SIGNOFF][1]]
        probe_runs = [run for run in runs if run not in benches[SIGNOFF][1]] or benches[PROBES][1]

        files = benches[SIGNOFF][0]
        folder = build(source, copy, SIGNOFF, files, args.threads)
        failed = run_all(source, copy, folder, files, signoff_runs)
        shutil.rmtree(folder / 'obj', ignore_errors=True)
        if failed:
            report(results, name, started, f'caught by the sign-off bench, {len(failed)} of {len(signoff_runs)} runs '
                   f'fail: {" ".join(run for run, _ in failed)}; first: {failed[0][1]}')
            continue

        files = benches[PROBES][0]
        folder = build(source, copy, PROBES, files, args.threads)
        failed = run_all(source, copy, folder, files, probe_runs)
        shutil.rmtree(folder / 'obj', ignore_errors=True)
        if failed:
            report(results, name, started, f'survives the sign-off bench, caught by probe runs: '
                   f'{" ".join(run for run, _ in failed)}; first: {failed[0][1]}')
            continue

        if not proof:
            report(results, name, started, 'SURVIVED every sign-off and probe run, no proof')
            undecided.append(name)
            continue
        answer, detail = prove(source, name, proof, args.threads)
        if answer == 'not equivalent':
            report(results, name, started, f'survives every run, the proof {proof} shows it differs ({detail})')
        elif answer == 'equivalent':
            report(results, name, started, f'survives every run, the proof {proof} shows it equal to the design '
                   f'({detail})')
        else:
            report(results, name, started, f'SURVIVED every run, and the proof {proof} gave {answer} ({detail})')
            undecided.append(name)

    if undecided:
        sys.exit(f'timing_mutants: {len(undecided)} neither caught nor decided: {" ".join(undecided)}')
    print(f'timing_mutants: {len(selected)} mutants, each caught by a run or decided by a proof')


if __name__ == '__main__':
    main()
