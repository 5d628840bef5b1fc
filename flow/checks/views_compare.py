#!/usr/bin/env python3
"""Timing models against the routed block's own timing with the constraints' derates."""

import argparse
import csv
import sys

FIGURES = ['setup', 'hold', 'output_max', 'output_min']
LABELS = {'setup': 'setup', 'hold': 'hold', 'output_max': 'clock-to-output max',
          'output_min': 'clock-to-output min'}
COLUMNS = ['port', 'clock', 'kind', 'transition', 'ns']

# The model's pin capacitance is written to 0.1 fF, which moves its
# clock-to-output by up to 0.4 ps, and the figures to 0.1 ps.
TOLERANCE = 0.0005


def read_figures(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        if reader.fieldnames != COLUMNS:
            sys.exit(f'FAIL {path}: unexpected columns {reader.fieldnames}')
        figures = {}
        for row in reader:
            if None in row.values() or row['kind'] not in FIGURES or row['transition'] not in ('rise', 'fall'):
                sys.exit(f'FAIL {path}: line {reader.line_num} not understood')
            figures[(row['port'], row['clock'], row['kind'], row['transition'])] = float(row['ns'])
    if not figures:
        sys.exit(f'FAIL {path} holds no figures')
    return figures


def margin(kind, block, model):
    """How much more pessimistic the model is than the block."""
    return block - model if kind == 'output_min' else model - block


def place(key):
    port, clock, _, transition = key
    return f'{port} ({clock}, {transition})'


def compare(corner, block, model, rows, failures):
    for kind in FIGURES:
        block_keys = {key for key in block if key[2] == kind}
        model_keys = {key for key in model if key[2] == kind}
        for keys, missing_in in ((block_keys - model_keys, 'model'), (model_keys - block_keys, 'block')):
            if keys:
                failures.append(f'FAIL {corner} {LABELS[kind]}: {len(keys)} figures missing in the {missing_in}, '
                                f'first {place(min(keys))}')
        common = sorted(block_keys & model_keys)
        if not common:
            failures.append(f'FAIL {corner} {LABELS[kind]}: no figure to compare')
            continue
        margins = {key: margin(kind, block[key], model[key]) for key in common}
        least = min(common, key=margins.get)
        largest = max(common, key=margins.get)
        rows.append([corner, LABELS[kind], str(len(common)), f'{margins[least]:+.4f}', place(least),
                     f'{margins[largest]:+.4f}', place(largest)])
        optimistic = [key for key in common if margins[key] < -TOLERANCE]
        if optimistic:
            failures.append(f'FAIL {corner} {LABELS[kind]}: {len(optimistic)} of {len(common)} figures optimistic, '
                            f'the most by {-margins[least]:.4f} ns at {place(least)}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'BLOCK', 'MODEL'),
                        help='corner name, figures of the block and of the model')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    rows = []
    failures = []
    for corner, block_file, model_file in arguments.corner:
        compare(corner, read_figures(block_file), read_figures(model_file), rows, failures)

    lines = ['Timing models against the routed block with the constraints\' derates (OpenSTA on the netlist and',
             'the extracted SPEF of each corner, every port at its clock\'s edge). Margin is how much more',
             'pessimistic the model is than the block: model minus block for setup, hold and clock-to-output',
             'max, block minus model for clock-to-output min. It must not fall below '
             f'-{TOLERANCE * 1000:.1f} ps.', '',
             '\t'.join(['corner', 'figure', 'figures', 'least margin ns', 'at', 'largest margin ns', 'at'])]
    lines += ['\t'.join(row) for row in rows]
    lines.append('')
    lines += failures
    if failures:
        lines.append(f'FAIL views compare: {len(failures)} problems')
    else:
        lines.append(f'PASS views compare: {len(arguments.corner)} corners, every model figure at least as '
                     'pessimistic as the block\'s')
    report = '\n'.join(lines) + '\n'
    with open(arguments.out, 'w') as handle:
        handle.write(report)
    print(report, end='')
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
