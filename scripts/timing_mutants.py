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
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

REGEN = 'rtl/nlic_regen.sv'
TAP = 'rtl/nlic_tap.sv'
MIXER = 'rtl/nlic_mixer.sv'
OUTPUT = 'rtl/nlic_output.sv'
INTAKE = 'rtl/nlic_intake.sv'
DELAY = 'rtl/nlic_delay.sv'

# Runs of the sign-off bench, and those of the probe bench, by name
SIGNOFF = 'signoff'
PROBES = 'probes'

LOCK = threading.Lock()

# Slot decode copies
# Unit, file, the copy's load, the load of a copy one cycle early (it shows in
# each cycle the compare of the next), and that of one a cycle late. A copy of
# a bit that alternates every cycle is the same mutant either way, so it has
# no early form.
SLOT_COPIES = [
    ('tap', TAP, 'slot_copy <= slot_next;', "slot_copy <= slot_next + 3'd1;", 'slot_copy <= slot;'),
    ('tap', TAP, "slot_is_0_to_2 <= (slot_next < 3'd3);",
     "slot_is_0_to_2 <= (slot_next == 3'd7) | (slot_next < 3'd2);", "slot_is_0_to_2 <= (slot < 3'd3);"),
    ('tap', TAP, "slot_is_1_to_3 <= (slot_next != 3'd0) & (slot_next < 3'd4);",
     "slot_is_1_to_3 <= (slot_next < 3'd3);", "slot_is_1_to_3 <= (slot != 3'd0) & (slot < 3'd4);"),
    ('tap', TAP, "slot_is_2_to_4 <= (slot_next >= 3'd2) & (slot_next < 3'd5);",
     "slot_is_2_to_4 <= (slot_next >= 3'd1) & (slot_next < 3'd4);",
     "slot_is_2_to_4 <= (slot >= 3'd2) & (slot < 3'd5);"),
    ('tap', TAP, "slot_is_3 <= (slot_next == 3'd3);", "slot_is_3 <= (slot_next == 3'd2);",
     "slot_is_3 <= (slot == 3'd3);"),
    ('tap', TAP, "slot_is_4 <= (slot_next == 3'd4);", "slot_is_4 <= (slot_next == 3'd3);",
     "slot_is_4 <= (slot == 3'd4);"),
    ('tap', TAP, "slot_is_4_to_6 <= slot_next[2] & (slot_next != 3'd7);",
     "slot_is_4_to_6 <= (slot_next >= 3'd3) & (slot_next < 3'd6);", "slot_is_4_to_6 <= slot[2] & (slot != 3'd7);"),
    ('tap', TAP, "slot_is_5_to_7 <= slot_next[2] & (slot_next != 3'd4);",
     "slot_is_5_to_7 <= slot_next[2] & (slot_next != 3'd7);", "slot_is_5_to_7 <= slot[2] & (slot != 3'd4);"),
    ('mixer', MIXER, 'slot_copy <= slot_next;', "slot_copy <= slot_next + 3'd1;", 'slot_copy <= slot;'),
    ('mixer', MIXER, "slot_is_7 <= (slot_next == 3'd7);", "slot_is_7 <= (slot_next == 3'd6);",
     "slot_is_7 <= (slot == 3'd7);"),
    ('mixer', MIXER, 'first_half <= !slot_next[0];', None, 'first_half <= !slot[0];'),
    ('mixer', MIXER, 'final_second <= slot_next[0];', None, 'final_second <= slot[0];'),
    ('output', OUTPUT, "slot_is_3 <= (slot_next == 3'd3);", "slot_is_3 <= (slot_next == 3'd2);",
     "slot_is_3 <= (slot == 3'd3);"),
    ('output', OUTPUT, "slot_is_4_5 <= (slot_next[2:1] == 2'd2);",
     "slot_is_4_5 <= (slot_next == 3'd3) | (slot_next == 3'd4);", "slot_is_4_5 <= (slot[2:1] == 2'd2);"),
    ('output', OUTPUT, "slot_is_6 <= (slot_next == 3'd6);", "slot_is_6 <= (slot_next == 3'd5);",
     "slot_is_6 <= (slot == 3'd6);"),
    ('output', OUTPUT, "slot_is_7 <= (slot_next == 3'd7);", "slot_is_7 <= (slot_next == 3'd6);",
     "slot_is_7 <= (slot == 3'd7);"),
    ('intake', INTAKE, "slot_is_7 <= (slot == 3'd6);", "slot_is_7 <= (slot == 3'd5);", "slot_is_7 <= (slot == 3'd7);"),
    ('delay', DELAY, "slot_is_1 <= (slot == 3'd0);", "slot_is_1 <= (slot == 3'd7);", "slot_is_1 <= (slot == 3'd1);"),
    ('delay', DELAY, "slot_is_5 <= (slot == 3'd4);", "slot_is_5 <= (slot == 3'd3);", "slot_is_5 <= (slot == 3'd5);"),
    ('delay', DELAY, "slot_is_7 <= (slot == 3'd6);", "slot_is_7 <= (slot == 3'd5);", "slot_is_7 <= (slot == 3'd7);"),
    ('regen', REGEN, 'slot_copy <= slot_next;', "slot_copy <= slot_next + 3'd1;", 'slot_copy <= slot;'),
    ('regen', REGEN, "slot_is_0 <= (slot_next == 3'd0);", "slot_is_0 <= (slot_next == 3'd7);",
     "slot_is_0 <= (slot == 3'd0);"),
    ('regen', REGEN, "slot_is_0_1 <= (slot_next[2:1] == 2'd0);",
     "slot_is_0_1 <= (slot_next == 3'd7) | (slot_next == 3'd0);", "slot_is_0_1 <= (slot[2:1] == 2'd0);"),
    ('regen', REGEN, "slot_is_1_to_5 <= (slot_next != 3'd0) & (slot_next < 3'd6);",
     "slot_is_1_to_5 <= (slot_next < 3'd5);", "slot_is_1_to_5 <= (slot != 3'd0) & (slot < 3'd6);"),
    ('regen', REGEN, "slot_is_4 <= (slot_next == 3'd4);", "slot_is_4 <= (slot_next == 3'd3);",
     "slot_is_4 <= (slot == 3'd4);"),
    ('regen', REGEN, "slot_is_7 <= (slot_next == 3'd7);", "slot_is_7 <= (slot_next == 3'd6);",
     "slot_is_7 <= (slot == 3'd7);"),
]


# Slot copies that every run leaves, each with a proof of the unit in a
# wrapper that counts its slot
SLOT_PROOFS = {'regen_slot_copy_early', 'regen_slot_copy_late', 'regen_slot_is_0_1_early', 'output_slot_is_6_late',
               'delay_slot_is_5_early'}


def slot_mutants():
    mutants = []
    for unit, file, text, early, late in SLOT_COPIES:
        copy = text.split()[0]
        kinds = [('early', early), ('late', late)] if early else [('shifted', late)]
        for kind, replacement in kinds:
            name = f'{unit}_{copy}_{kind}'
            mutants.append((name, file, text, replacement, SIGNOFF, name if name in SLOT_PROOFS else None))
    return mutants


# Step shift of one order taken from a copy that follows the register file
# one cycle late, so that the order takes STEP a slot later than specified
STEP_SHIFTS = "  always_comb begin\n    case (product_order)\n"
STEP_RESETS = {1: 23, 3: 25, 5: 27}


def step_mutants():
    mutants = []
    for order, reset in STEP_RESETS.items():
        late = (f'  logic [4:0] step_shift{order}_late;\n\n'
                f'  always_ff @(posedge clk or negedge rst_n) begin\n'
                f'    if (!rst_n) begin\n'
                f"      step_shift{order}_late <= 5'd{reset};\n"
                f'    end else begin\n'
                f'      step_shift{order}_late <= step_shift{order};\n'
                f'    end\n'
                f'  end\n\n')
        use = {1: "      2'd0: shift = step_shift1;\n", 3: "      2'd1: shift = step_shift3;\n",
               5: "      default: shift = step_shift5;\n"}
        text = STEP_SHIFTS + "      2'd0: shift = step_shift1;\n      2'd1: shift = step_shift3;\n" \
            "      default: shift = step_shift5;\n"
        replacement = late + text.replace(use[order], use[order].replace(f'step_shift{order};',
                                                                        f'step_shift{order}_late;'))
        mutants.append((f'step_shift{order}_late', TAP, text, replacement, [SIGNOFF, 'test=step'],
                        f'step_shift{order}_late'))
    return mutants


# Name, file, text, replacement, runs, proof
MUTANTS = step_mutants() + [
    # Cross factors with the wrong sign, one leg at a time
    ('factor_re_kernel_sign', TAP, 'factor_re <= slot_copy[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= slot_copy[2] ? phi_difference : -phi_negated_sum;', SIGNOFF, None),
    ('factor_re_update_sign', TAP, 'factor_re <= slot_copy[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= slot_copy[2] ? -phi_difference : phi_negated_sum;', SIGNOFF, None),
    ('factor_im_kernel_sign', TAP, 'factor_im <= slot_copy[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= slot_copy[2] ? phi_negated_sum : -phi_difference;', SIGNOFF, None),
    ('factor_im_update_sign', TAP, 'factor_im <= slot_copy[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= slot_copy[2] ? -phi_negated_sum : phi_difference;', SIGNOFF, None),
    ('negated_sum_sign', TAP, 'assign phi_negated_sum = -(18\'(phi_re) + 18\'(phi_im));',
     'assign phi_negated_sum = 18\'(phi_re) + 18\'(phi_im);', SIGNOFF, None),
    ('difference_sign', TAP, 'assign phi_difference = 18\'(phi_im) - 18\'(phi_re);',
     'assign phi_difference = 18\'(phi_re) - 18\'(phi_im);', SIGNOFF, None),

    # A factor folded into 17 bits wraps +65,536 to -65,536
    ('negated_sum_17_bits', TAP, 'assign phi_negated_sum = -(18\'(phi_re) + 18\'(phi_im));',
     'assign phi_negated_sum = 18\'(17\'(-(18\'(phi_re) + 18\'(phi_im))));', SIGNOFF, None),

    # Factor selection stuck at the kernel's or the update's choice
    ('factor_re_kernel_stuck', TAP, 'factor_re <= slot_copy[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= phi_negated_sum;', SIGNOFF, None),
    ('factor_re_update_stuck', TAP, 'factor_re <= slot_copy[2] ? phi_difference : phi_negated_sum;',
     'factor_re <= phi_difference;', SIGNOFF, None),
    ('factor_im_kernel_stuck', TAP, 'factor_im <= slot_copy[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= phi_difference;', SIGNOFF, None),
    ('factor_im_update_stuck', TAP, 'factor_im <= slot_copy[2] ? phi_negated_sum : phi_difference;',
     'factor_im <= phi_negated_sum;', SIGNOFF, None),

    # The regenerator's datapath clock without its span after a frame with
    # taps, the survivor of the sign-off's draw in the slot decode
    ('regen_busy_span_stuck', REGEN, 'assign busy = taps_now | (taps_before & slot_is_1_to_5);',
     'assign busy = taps_now | (taps_before & 1\'b0);', SIGNOFF, 'regen_busy_span_stuck'),
] + slot_mutants()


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


# SIGNOFF among a mutant's runs stands for every run of the sign-off bench
def runs_of(mutant, benches):
    runs = []
    for run in ([mutant[4]] if isinstance(mutant[4], str) else mutant[4]):
        runs += benches[SIGNOFF][1] if run == SIGNOFF else [run]
    return runs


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


def print_patch(source, name):
    found = [m for m in MUTANTS if m[0] == name]
    if not found:
        sys.exit(f'timing_mutants: no mutant named {name}')
    _, file, text, replacement, _, _ = found[0]
    code = (source / file).read_text()
    changed = mutated(source, name, file, text, replacement)
    print(f'Mutant {name} of make timing-mutants, written by scripts/timing_mutants.py --patch {name}.\n')
    sys.stdout.writelines(difflib.unified_diff(code.splitlines(True), changed.splitlines(True), f'a/{file}', f'b/{file}'))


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
        failed.append((run, output.splitlines()[0].split(None, 4)[-1]))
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
    with LOCK:
        print(f'{name:30s} {seconds:5.0f} s  {outcome}', flush=True)
        with open(results, 'a') as out:
            out.write(f'{name}\t{seconds:.0f}\t{outcome}\n')


# A mutant's bench, runs and proof; returns whether it was caught or decided
def judge(mutant, source, work, benches, threads, results):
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
    folder = build(source, copy, SIGNOFF, files, threads)
    failed = run_all(source, copy, folder, files, signoff_runs)
    shutil.rmtree(folder / 'obj', ignore_errors=True)
    if failed:
        report(results, name, started, f'caught by the sign-off bench, {len(failed)} of {len(signoff_runs)} runs '
               f'fail: {" ".join(run for run, _ in failed)}; first: {failed[0][1]}')
        return True

    files = benches[PROBES][0]
    folder = build(source, copy, PROBES, files, threads)
    failed = run_all(source, copy, folder, files, probe_runs)
    shutil.rmtree(folder / 'obj', ignore_errors=True)
    if failed:
        report(results, name, started, f'survives the sign-off bench, caught by probe runs: '
               f'{" ".join(run for run, _ in failed)}; first: {failed[0][1]}')
        return True

    if not proof:
        report(results, name, started, 'SURVIVED every sign-off and probe run, no proof')
        return False
    answer, detail = prove(source, name, proof, threads)
    if answer == 'not equivalent':
        report(results, name, started, f'survives every run, the proof {proof} shows it differs ({detail})')
        return True
    if answer == 'equivalent':
        report(results, name, started, f'survives every run, the proof {proof} shows it equal to the design ({detail})')
        return True
    report(results, name, started, f'SURVIVED every run, and the proof {proof} gave {answer} ({detail})')
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--source', default='.', help='root of the sources')
    parser.add_argument('--work', default='build/timing_mutants')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--parallel', type=int, default=2, help='mutants at once, sharing the threads')
    parser.add_argument('--only', nargs='*', help='names of the mutants to run')
    parser.add_argument('--patch', metavar='NAME', help='print the edit of one mutant as a patch, for its proof')
    args = parser.parse_args()

    source = Path(args.source).resolve()
    if args.patch:
        print_patch(source, args.patch)
        return
    work = Path(args.work).resolve()
    benches = load_benches(source)
    # Mutants named with --only run in the order given
    named = {m[0]: m for m in MUTANTS}
    unknown = [name for name in args.only or [] if name not in named]
    if unknown:
        sys.exit(f'timing_mutants: no mutant named {" ".join(unknown)}')
    selected = [named[name] for name in dict.fromkeys(args.only)] if args.only else MUTANTS
    check(selected, source, benches)

    work.mkdir(parents=True, exist_ok=True)
    results = work / 'results.tsv'
    results.write_text('')
    threads = max(1, args.threads // args.parallel)
    undecided = []
    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        jobs = {pool.submit(judge, mutant, source, work, benches, threads, results): mutant[0] for mutant in selected}
        for job in as_completed(jobs):
            try:
                if not job.result():
                    undecided.append(jobs[job])
            except SystemExit:
                pool.shutdown(cancel_futures=True)
                raise

    if undecided:
        sys.exit(f'timing_mutants: {len(undecided)} neither caught nor decided: {" ".join(sorted(undecided))}')
    print(f'timing_mutants: {len(selected)} mutants, each caught by a run or decided by a proof')


if __name__ == '__main__':
    main()
