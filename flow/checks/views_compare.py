#!/usr/bin/env python3
"""Port figures of a timing model against the routed block's own timing at one corner."""

import argparse
import csv
import sys

KINDS = ['setup', 'hold', 'output_max', 'output_min']
BASES = {'plain': 'no derates on either side',
         'derated': "the constraints' derates on the block, their global cell derates on the model"}
LABELS = {'setup': 'setup', 'hold': 'hold', 'output_max': 'clock-to-output max',
          'output_min': 'clock-to-output min'}


def read_figures(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        sys.exit(f'FAIL {path} holds no figures')
    return {(row['port'], row['clock'], row['kind']): float(row['ns']) for row in rows}


def compare(arguments):
    block = read_figures(arguments.block)
    model = read_figures(arguments.model)
    common = sorted(set(block) & set(model))
    lines = [f'corner {arguments.corner}, {BASES[arguments.basis]}', '',
             'clock\tfigure\tports\tblock worst ns\tmodel worst ns\tlargest difference ns\tat port']
    rows = []
    for clock in sorted({key[1] for key in common}):
        for kind in KINDS:
            keys = [key for key in common if key[1] == clock and key[2] == kind]
            if not keys:
                continue
            pick = min if kind == 'output_min' else max
            largest = max(keys, key=lambda key: abs(model[key] - block[key]))
            difference = model[largest] - block[largest]
            lines.append(f'{clock}\t{LABELS[kind]}\t{len(keys)}\t{pick(block[key] for key in keys):.3f}\t'
                         f'{pick(model[key] for key in keys):.3f}\t{difference:+.3f}\t{largest[0]}')
            rows.append((arguments.corner, arguments.basis, clock, kind, len(keys), difference, largest[0]))

    only_block = sorted(set(block) - set(model))
    only_model = sorted(set(model) - set(block))
    lines.append('')
    for label, keys in (('block only', only_block), ('model only', only_model)):
        lines.append(f'{label}: {len(keys)}' + ''.join(f'\n  {port} {clock} {LABELS[kind]}'
                                                       for port, clock, kind in keys))
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
        handle.write('# corner\tbasis\tclock\tfigure\tports\tdifference_ns\tport\n')
        for corner, basis, clock, kind, count, difference, port in rows:
            handle.write(f'# {corner}\t{basis}\t{clock}\t{kind}\t{count}\t{difference:+.4f}\t{port}\n')
    if not common:
        sys.exit(f'FAIL {arguments.corner}: the model and the block share no port figure')


def summary(arguments):
    lines = ['Timing models against the routed block (OpenSTA on the netlist and the extracted SPEF of',
             'each corner). Difference is model minus block, per port and clock; the largest in size is given.',
             '', 'corner\tbasis\tfigure\tports\tlargest difference ns\tclock\tport']
    details = []
    problems = 0
    for path in arguments.summary:
        with open(path) as handle:
            text = handle.read()
        rows = [line[2:].split('\t') for line in text.splitlines() if line.startswith('# ') and '\t' in line]
        rows = [row for row in rows if row[0] != 'corner']
        if not rows:
            print(f'FAIL {path} has no figures')
            problems += 1
            continue
        corner = rows[0][0]
        for basis in BASES:
            for kind in KINDS:
                picked = [row for row in rows if row[1] == basis and row[3] == kind]
                if not picked:
                    print(f'FAIL {corner}: no {LABELS[kind]} figure, {BASES[basis]}')
                    problems += 1
                    continue
                worst = max(picked, key=lambda row: abs(float(row[5])))
                count = sum(int(row[4]) for row in picked)
                lines.append(f'{corner}\t{basis}\t{LABELS[kind]}\t{count}\t{float(worst[5]):+.3f}\t{worst[2]}\t{worst[6]}')
        details.append('\n'.join(line for line in text.splitlines() if not line.startswith('# ')))
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n\n' + '\n\n'.join(details) + '\n')
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner')
    parser.add_argument('--basis', choices=BASES)
    parser.add_argument('--block')
    parser.add_argument('--model')
    parser.add_argument('--summary', nargs='+')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.summary:
        summary(arguments)
    else:
        compare(arguments)


if __name__ == '__main__':
    main()
