#!/usr/bin/env python3
"""Cells that a patched synthesis adds to and removes from the released one, by kind."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r'^module\s+(\\\S+|\w+)')
INSTANCE = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(')


def read_cells(path):
    cells = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1).split('$', 1)[-1]
                continue
            match = INSTANCE.match(line)
            if match:
                cells[(module, match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f'FAIL {path} holds no cells')
    return cells


def read_module(path, module):
    # instances of one module: name, kind and pin connections
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^module\s+\\?\S*\$' + re.escape(module) + r'\s*\(', text, re.MULTILINE)
    if not start:
        sys.exit(f'FAIL {path} has no module {module}')
    body = text[start.start():text.index('endmodule', start.start())]
    instances = {}
    for kind, name, pins in re.findall(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.MULTILINE | re.DOTALL):
        instances[name] = (kind, dict(re.findall(r'\.(\w+)\(\s*(.*?)\s*\)', pins)))
    return instances


def cone(instances, outputs):
    # cells between the named output nets and the registers or ports behind them
    drivers = {}
    for name, (kind, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'Q_N'):
                drivers[net] = name
    found = set()
    todo = [net for net in drivers if re.fullmatch(outputs, net)]
    if not todo:
        sys.exit(f'FAIL no cell drives a net that matches {outputs}')
    while todo:
        name = drivers.get(todo.pop())
        if name is None or name in found or registers.search(instances[name][0]):
            continue
        found.add(name)
        todo += [net for pin, net in instances[name][1].items() if pin not in ('X', 'Y', 'Q', 'Q_N')]
    return collections.Counter(instances[name][0] for name in found)


registers = re.compile(r'__(df|sdf|edf|sedf|dl)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--module', help='module of the changed outputs')
    parser.add_argument('--outputs', help='regular expression for the changed output nets')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    base = read_cells(arguments.base)
    patched = read_cells(arguments.patched)

    base_kinds = collections.Counter(base.values())
    patched_kinds = collections.Counter(patched.values())
    lines = [f'cells: {len(base)} released, {len(patched)} patched', '', 'kind\treleased\tpatched\tdifference']
    for kind in sorted(set(base_kinds) | set(patched_kinds)):
        if base_kinds[kind] != patched_kinds[kind]:
            lines.append(f'{kind}\t{base_kinds[kind]}\t{patched_kinds[kind]}\t{patched_kinds[kind] - base_kinds[kind]:+d}')

    # where the differences lie
    lines += ['', 'module\treleased\tpatched']
    for module in sorted({module for module, _ in base} | {module for module, _ in patched}):
        mine = collections.Counter(kind for (owner, _), kind in base.items() if owner == module)
        theirs = collections.Counter(kind for (owner, _), kind in patched.items() if owner == module)
        if mine != theirs:
            lines.append(f'{module}\t{sum(mine.values())}\t{sum(theirs.values())}')

    # registers keep their names, so a register that only one netlist has was renamed or merged
    only_base = sorted(f'{module}.{name}' for (module, name) in set(base) - set(patched)
                       if registers.search(base[(module, name)]))
    only_patched = sorted(f'{module}.{name}' for (module, name) in set(patched) - set(base)
                          if registers.search(patched[(module, name)]))
    added = sum(max(0, patched_kinds[kind] - base_kinds[kind]) for kind in patched_kinds)
    removed = sum(max(0, base_kinds[kind] - patched_kinds[kind]) for kind in base_kinds)
    lines += ['', f'registers only in the released netlist: {len(only_base)}', *only_base,
              f'registers only in the patched netlist: {len(only_patched)}', *only_patched,
              '', f'added {added}', f'removed {removed}']
    if arguments.module:
        lines += ['', f'cells in the fan-in of {arguments.outputs} in {arguments.module}, up to registers', 'kind\treleased\tpatched']
        before = cone(read_module(arguments.base, arguments.module), arguments.outputs)
        after = cone(read_module(arguments.patched, arguments.module), arguments.outputs)
        for kind in sorted(set(before) | set(after)):
            lines.append(f'{kind}\t{before[kind]}\t{after[kind]}')
        lines.append(f'change {sum(after.values()) - sum(before.values())}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
