#!/usr/bin/env python3

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = os.path.join(ROOT, 'tests', 'trace', 'blic_trace.sv')
BENCH = os.path.join(ROOT, 'tb', 'blic_tb.sv')
CASES = os.path.join(ROOT, 'tests', 'cases')
MODELS = ['fakeram7_256x32.sv', 'fakeram7_64x28.sv', 'fakeram_256x64.sv', 'ICGx1_ASAP7_75t_R.sv']
PERIOD_NS = '1.25'
LANES = 4


def run(command, log, cwd=ROOT):
    with open(log, 'w') as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write(''.join(tail))
        raise SystemExit('%s failed (exit %d), see %s' % (command[0], status, log))


def add_worktree(revision, path):
    if os.path.exists(path):
        subprocess.call(['git', 'worktree', 'remove', '--force', path], cwd=ROOT)
    subprocess.check_call(['git', 'worktree', 'add', '--detach', '--quiet', path, revision], cwd=ROOT)


def remove_worktree(path):
    subprocess.call(['git', 'worktree', 'remove', '--force', path], cwd=ROOT)


def patched_copy(tree, patch, folder):
    # The tree's rtl/ copied beside the build and patched there, so that
    # neither the work tree nor a worktree is changed.
    copy = os.path.join(folder, 'patched')
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(tree, 'rtl'), os.path.join(copy, 'rtl'))
    run(['patch', '-p1', '-d', copy, '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch',
         '--reject-file=-', '-i', patch], os.path.join(folder, 'patch.log'))
    return copy


def rtl_files(tree, sources):
    # The RTL and the SRAM and clock gate models of one tree, with the bench
    # and the harness of the work tree, so that both builds get one stimulus.
    with open(os.path.join(tree, 'design.json')) as handle:
        design = json.load(handle)
    models = [os.path.join(tree, 'models', name) for name in MODELS]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        raise SystemExit('missing simulation models: %s' % ' '.join(missing))
    return models + [os.path.join(sources, path) for path in design['files']] + [BENCH, HARNESS]


def build_and_run(label, tree, out, case, cases, patch, jobs):
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    sources = patched_copy(tree, patch, folder) if patch else tree
    objects = os.path.join(folder, 'obj')
    run(['verilator', '--binary', '--timing', '--timescale', '1ns/1ps',
         '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY',
         '--x-assign', '0', '--x-initial', '0', '--top-module', 'blic_trace',
         '--Mdir', objects, '-o', 'trace', '-j', str(jobs)] + rtl_files(tree, sources),
        os.path.join(folder, 'build.log'))
    log = os.path.join(folder, 'run.log')
    run([os.path.join(objects, 'trace'), '+test=%s' % case, '+cases=%s' % cases,
         '+period_ns=%s' % PERIOD_NS, '+trace=%s' % folder], log)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    verdict = [line for line in lines if line.startswith('BENCH ')]
    if not verdict or verdict[-1] != 'BENCH PASS':
        raise SystemExit('%s: the %s run did not pass, see %s' % (label, case, log))
    return folder


def read_trace(path):
    with open(path) as handle:
        header = handle.readline().split()[1:]
        return header, [line.split() for line in handle]


def compare(reference, subject, labels):
    edges = None
    for lane in range(LANES):
        header, expected = read_trace(os.path.join(reference, 'lane%d.trace' % lane))
        _, actual = read_trace(os.path.join(subject, 'lane%d.trace' % lane))
        if not expected:
            print('lane %d: the %s trace is empty' % (lane, labels[0]))
            return False
        for line_number, (old, new) in enumerate(zip(expected, actual)):
            if old != new:
                for name, old_value, new_value in zip(header, old, new):
                    if old_value != new_value:
                        print('lane %d, edge %s: %s is %s in %s and %s in %s' % (
                            lane, old[0], name, old_value, labels[0], new_value, labels[1]))
                        return False
        if len(expected) != len(actual):
            print('lane %d: %d edges in %s, %d in %s, equal up to the shorter' % (
                lane, len(expected), labels[0], len(actual), labels[1]))
            return False
        edges = len(expected)
    print('%d edges x %d lanes match, every port' % (edges, LANES))
    return True


def main():
    parser = argparse.ArgumentParser(
        description='Compare the lane port traces of the RTL with those of a reference revision.')
    parser.add_argument('--reference', default='trial-rtl', help='git revision (default: trial-rtl)')
    parser.add_argument('--subject', default='HEAD',
                        help='git revision, or a folder that holds design.json, rtl/ and models/')
    parser.add_argument('--case', default='workload')
    parser.add_argument('--cases', default=CASES, help='case folder (default: tests/cases)')
    parser.add_argument('--patch', help='patch applied to the RTL of both sides, as for the ECO revision')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'trace'))
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    cases = os.path.abspath(arguments.cases)
    patch = os.path.abspath(arguments.patch) if arguments.patch else None
    os.makedirs(out, exist_ok=True)
    worktrees = []
    try:
        trees = []
        for label, source in (('reference', arguments.reference), ('subject', arguments.subject)):
            if os.path.isdir(source):
                trees.append(os.path.abspath(source))
                continue
            path = os.path.join(out, label + '_tree')
            add_worktree(source, path)
            worktrees.append(path)
            trees.append(path)
        folders = [build_and_run(label, tree, out, arguments.case, cases, patch, arguments.jobs)
                   for label, tree in zip(('reference', 'subject'), trees)]
    finally:
        for path in worktrees:
            remove_worktree(path)

    print('%s case of %s, %s against %s%s:' % (
        arguments.case, os.path.relpath(cases, ROOT), arguments.subject, arguments.reference,
        ', both with %s' % os.path.relpath(patch, ROOT) if patch else ''))
    return 0 if compare(folders[0], folders[1], (arguments.reference, arguments.subject)) else 1


if __name__ == '__main__':
    sys.exit(main())
