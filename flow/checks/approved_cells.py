#!/usr/bin/env python3
"""Prove that a netlist, DEF or OpenROAD database holds only approved cells."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEYWORDS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'assign',
            'parameter', 'localparam', 'defparam', 'genvar'}
BEHAVIOURAL = {'reg', 'logic', 'always', 'always_ff', 'always_comb', 'always_latch', 'initial',
               'function', 'task', 'generate', 'if', 'case', 'for'}
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<operator>\S)
""", re.S | re.X)


class ParseError(Exception):
    pass


def verilog_statements(text, path):
    """Statements of a structural netlist as lists of (kind, token)."""
    statement = []
    depth = 0
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        token = match.group(0)
        if kind == 'space':
            continue
        if kind == 'escaped':
            kind, token = 'name', token[1:]
        if kind == 'operator':
            line = text.count('\n', 0, match.start()) + 1
            raise ParseError(f'{path}:{line}: "{token}" is not structural Verilog')
        if token in '([{':
            depth += 1
        elif token in ')]}':
            depth -= 1
        statement.append((kind, token))
        if depth == 0 and token == ';' or (kind == 'name' and token == 'endmodule' and depth == 0):
            yield statement
            statement = []
    if statement:
        raise ParseError(f'{path}: file ends inside a statement')


def read_verilog(path):
    """[(instance path, cell)] of the netlist, flattened from its top module."""
    modules = {}
    module = None
    for statement in verilog_statements(Path(path).read_text(), path):
        kinds = [kind for kind, _ in statement]
        words = [token for _, token in statement]
        if words[0] == 'module':
            if module is not None:
                raise ParseError(f'{path}: module {words[1]} inside module {module}')
            module = words[1]
            modules[module] = []
            continue
        if words[0] == 'endmodule':
            if module is None:
                raise ParseError(f'{path}: endmodule without module')
            module = None
            continue
        if module is None:
            raise ParseError(f'{path}: "{" ".join(words[:4])}" outside a module')
        if words[0] in KEYWORDS:
            continue
        if words[0] in BEHAVIOURAL:
            raise ParseError(f'{path}: module {module} has "{words[0]}", not a gate-level netlist')
        position = 1
        if words[position] == '#':
            depth = 0
            position += 1
            while True:
                if words[position] == '(':
                    depth += 1
                elif words[position] == ')':
                    depth -= 1
                position += 1
                if depth == 0:
                    break
        if kinds[0] != 'name' or kinds[position] != 'name' or words[position + 1] != '(':
            raise ParseError(f'{path}: module {module}: cannot read "{" ".join(words[:6])}"')
        modules[module].append((words[position], words[0]))
    if module is not None:
        raise ParseError(f'{path}: module {module} has no endmodule')
    if not modules:
        raise ParseError(f'{path}: no module')

    used = {cell for instances in modules.values() for _, cell in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f'{path}: expected one top module, found {", ".join(tops) or "none"}')

    cells = []

    def walk(name, prefix):
        for instance, cell in modules[name]:
            if cell in modules:
                walk(cell, f'{prefix}{instance}/')
            else:
                cells.append((prefix + instance, cell))

    walk(tops[0], '')
    return cells


def read_def(path):
    cells = []
    declared = None
    inside = False
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == 'COMPONENTS':
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ['END', 'COMPONENTS']:
            break
        statement.extend(words)
        if statement[-1] == ';':
            if statement[0] != '-' or len(statement) < 3:
                raise ParseError(f'{path}: cannot read component "{" ".join(statement[:4])}"')
            cells.append((statement[1].replace('\\', ''), statement[2]))
            statement = []
    if declared is None:
        raise ParseError(f'{path}: no COMPONENTS section')
    if declared != len(cells):
        raise ParseError(f'{path}: COMPONENTS declares {declared} but lists {len(cells)}')
    return cells


def read_odb(path):
    script = f'''read_db {{{path}}}
set instances [[ord::get_db_block] getInsts]
foreach instance $instances {{
  puts "CELL [$instance getName] [[$instance getMaster] getName]"
}}
puts "COUNT [llength $instances]"
'''
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write(script)
    try:
        openroad = os.environ.get('OPENROAD_EXE', 'openroad')
        result = subprocess.run([openroad, '-no_init', '-no_splash', '-threads', '1', '-exit',
                                 handle.name], capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        raise ParseError(f'{path}: openroad failed: {result.stderr.strip() or result.stdout[-2000:]}')
    cells = []
    count = None
    for line in result.stdout.splitlines():
        if line.startswith('CELL '):
            _, instance, cell = line.split(' ')
            cells.append((instance, cell))
        elif line.startswith('COUNT '):
            count = int(line.split()[1])
    if count is None or count != len(cells):
        raise ParseError(f'{path}: openroad listed {len(cells)} of {count} instances')
    return cells


def read_any(path):
    suffix = Path(path).suffix
    if suffix in ('.v', '.sv'):
        return read_verilog(path)
    if suffix == '.def':
        return read_def(path)
    if suffix == '.odb':
        return read_odb(path)
    raise ParseError(f'{path}: unknown kind of file (.v, .def or .odb)')


def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split('\t')
        if len(fields) != 2:
            raise ParseError(f'{path}:{number}: expected cell and reason')
        table[fields[0]] = fields[1]
    if not table:
        raise ParseError(f'{path}: empty')
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('files', nargs='+', metavar='NETLIST_OR_DEF_OR_ODB')
    parser.add_argument('--cells', default='build/synth/cells',
                        help='folder with banned.tsv and approved.tsv from flow/cell_list.py')
    options = parser.parse_args()

    banned = read_table(Path(options.cells) / 'banned.tsv')
    approved = read_table(Path(options.cells) / 'approved.tsv')

    failed = False
    for path in options.files:
        cells = read_any(path)
        if not cells:
            raise ParseError(f'{path}: no cells')
        misses = []
        for instance, cell in cells:
            if cell in banned:
                misses.append(f'{instance}  {cell}  banned: {banned[cell]}')
            elif cell not in approved:
                misses.append(f'{instance}  {cell}  not on the approved list')
        for line in misses:
            print(f'{path}: {line}')
        masters = len({cell for _, cell in cells})
        verdict = 'FAIL' if misses else 'PASS'
        print(f'{verdict} {path}: {len(cells)} cells of {masters} kinds, {len(misses)} not approved')
        failed |= bool(misses)
    return 1 if failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ParseError, ValueError, subprocess.TimeoutExpired) as error:
        print(f'FAIL approved_cells: {error}', file=sys.stderr)
        sys.exit(2)
