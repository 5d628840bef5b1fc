#!/usr/bin/env python3
"""Derive the yield-approved subset of sky130_fd_sc_hd from its Liberty and write the DONT_USE list."""

import argparse
import itertools
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\',
                   re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def read_liberty(path):
    """Cells of a Liberty file: {name: {'pins': {...}, 'groups': set, 'attrs': {...}}}."""
    text = Path(path).read_text()
    tokens = list(liberty_tokens(text))
    cells = {}
    stack = []
    cell = None
    pin = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            if not stack:
                raise ValueError(f'{path}: unbalanced braces near token {position}')
            kind, _ = stack.pop()
            if kind == 'cell':
                cell = None
            elif kind == 'pin' and pin is not None and len(stack) == 2:
                pin = None
            position += 1
            continue
        if token in '(){}:;,':
            raise ValueError(f'{path}: unexpected "{token}" near token {position}')
        name = token
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            end = position + 2
            while end < count and tokens[end] != ';':
                if tokens[end] in '{}':
                    raise ValueError(f'{path}: attribute {name} has no ";"')
                end += 1
            value = ' '.join(unquote(item) for item in tokens[position + 2:end])
            if cell is not None:
                depth = len(stack)
                if depth == 2:
                    cell['attrs'][name] = value
                elif pin is not None and depth == 3:
                    pin[name] = value
            position = end + 1
            continue
        if following == '(':
            end = position + 2
            while end < count and tokens[end] != ')':
                end += 1
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ',']
            after = tokens[end + 1] if end + 1 < count else ''
            if after == '{':
                stack.append((name, arguments))
                depth = len(stack)
                if name == 'cell' and depth == 2:
                    cell = {'pins': {}, 'groups': set(), 'attrs': {}, 'pg_pins': []}
                    cells[arguments[0]] = cell
                elif cell is not None and depth == 3:
                    if name == 'pin':
                        pin = {}
                        cell['pins'][arguments[0]] = pin
                    elif name == 'pg_pin':
                        cell['pg_pins'].append(arguments[0])
                    else:
                        cell['groups'].add(name)
                position = end + 2
                continue
            position = end + 2 if after == ';' else end + 1
            continue
        raise ValueError(f'{path}: cannot parse near "{name} {following}"')
    if stack:
        raise ValueError(f'{path}: file ends inside group {stack[-1][0]}')
    return cells


class Function:
    """A Liberty function as a truth table over the named inputs."""

    def __init__(self, text, inputs):
        self.inputs = list(inputs)
        self.rows = 1 << len(self.inputs)
        self.full = (1 << self.rows) - 1
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\S", text)
        self.position = 0
        self.table = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'function "{text}": cannot parse from "{self.tokens[self.position]}"')

    def variable(self, name):
        if name not in self.inputs:
            raise ValueError(f'function names unknown pin {name}')
        index = self.inputs.index(name)
        return sum(1 << row for row in range(self.rows) if row >> index & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ('|', '+'):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == '^':
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_not()
        while True:
            token = self.peek()
            if token in ('&', '*'):
                self.take()
                value &= self.parse_not()
            elif token is not None and (token in ('!', '(', '0', '1') or token[0].isalpha() or token[0] == '_'):
                value &= self.parse_not()
            else:
                return value

    def parse_not(self):
        token = self.take()
        if token == '!':
            value = self.full & ~self.parse_not()
        elif token == '(':
            value = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
        elif token == '0':
            value = 0
        elif token == '1':
            value = self.full
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            value = self.variable(token)
        else:
            raise ValueError(f'unexpected "{token}"')
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value

    def value(self, row):
        return self.table >> row & 1

    def support(self):
        used = []
        for index in range(len(self.inputs)):
            if any(self.value(row) != self.value(row ^ (1 << index)) for row in range(self.rows)):
                used.append(index)
        return used

    def polarity(self, index):
        """+1 positive unate, -1 negative unate, 0 binate."""
        rising = falling = False
        for row in range(self.rows):
            if row >> index & 1:
                continue
            low, high = self.value(row), self.value(row | (1 << index))
            rising |= high > low
            falling |= low > high
        if rising and falling:
            return 0
        return -1 if falling else 1

    def longest_series(self, support, polarity):
        """Longest transistor stack of the gate, in inputs.

        In a static CMOS gate of a unate function each prime implicant is a
        series path of the pull-down network and each prime implicate one of
        the pull-up network (or the reverse behind an output inverter).
        """
        def forced(subset, level):
            for row in range(self.rows):
                if all((row >> index & 1) == (level if polarity[index] > 0 else 1 - level)
                       for index in subset):
                    if self.value(row) != level:
                        return False
            return True

        longest = 0
        for level in (1, 0):
            primes = []
            for size in range(1, len(support) + 1):
                for subset in itertools.combinations(support, size):
                    if any(set(prime) <= set(subset) for prime in primes):
                        continue
                    if forced(subset, level):
                        primes.append(subset)
            if primes:
                longest = max(longest, max(len(prime) for prime in primes))
        return longest

    def is_parity(self, support):
        for row in range(self.rows):
            ones = sum(row >> index & 1 for index in support) & 1
            if self.value(row) != (ones ^ self.value(0)):
                return False
        return True

    def is_mux4(self, support):
        if len(support) != 6:
            return False
        for selects in itertools.permutations(support, 2):
            data = [index for index in support if index not in selects]
            chosen = set()
            for code in range(4):
                base = sum(1 << selects[bit] for bit in range(2) if code >> bit & 1)
                match = None
                for index in data:
                    if all(self.value(base | extra) == (extra >> index & 1)
                           for extra in self.combinations(data)):
                        match = index
                if match is None:
                    break
                chosen.add(match)
            else:
                if len(chosen) == 4:
                    return True
        return False

    @staticmethod
    def combinations(indices):
        for code in range(1 << len(indices)):
            yield sum(1 << index for bit, index in enumerate(indices) if code >> bit & 1)


def classify(name, cell):
    """Reason for banning the cell, or None."""
    if 'latch' in cell['groups'] or 'statetable' in cell['groups']:
        if 'clock_gating_integrated_cell' in cell['attrs']:
            return None
        if 'latch' in cell['groups']:
            return 'latch'
        raise ValueError(f'{name}: state table without a clock gate')
    if 'ff' in cell['groups'] or 'ff_bank' in cell['groups']:
        return None
    inputs = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'input']
    for pin, data in sorted(cell['pins'].items()):
        if data.get('direction') not in ('output', 'inout') or 'function' not in data:
            continue
        function = Function(data['function'], inputs)
        support = function.support()
        polarity = {index: function.polarity(index) for index in support}
        if all(polarity.values()):
            series = function.longest_series(support, polarity)
            if series >= 4:
                return f'{series} transistors in series ({pin})'
            # The approved list also bars AND-OR gates of five inputs whose stacks stay at three.
            if len(support) >= 5:
                return f'AND-OR of {len(support)} inputs ({pin})'
            continue
        if len(support) >= 3 and function.is_parity(support):
            return f'{len(support)}-input XOR or XNOR ({pin})'
        if function.is_mux4(support):
            return f'4:1 mux ({pin})'
        if len(support) >= 4:
            raise ValueError(f'{name}: output {pin} is a binate function of {len(support)} '
                             'inputs that no rule classifies')
    return None


def platform_dont_use(path):
    text = Path(path).read_text().replace('\\\n', ' ')
    names = []
    for line in text.splitlines():
        match = re.match(r'\s*(?:export\s+)?DONT_USE_CELLS\s*[+:?]?=\s*(.*)', line)
        if match:
            names.extend(match.group(1).split('#')[0].split())
    if not names:
        raise ValueError(f'{path}: no DONT_USE_CELLS found')
    return names


def lef_cells(path):
    """{macro: has_signal_pin} for every MACRO of a LEF file."""
    cells = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            macro = words[1]
            cells[macro] = False
        elif macro and words[0] == 'PIN':
            pin = words[1]
        elif macro and pin and words[0] == 'USE' and words[1].rstrip(';') in ('SIGNAL', 'CLOCK', 'ANALOG'):
            cells[macro] = True
        elif macro and pin and words[0] == 'END' and words[1:] == [pin]:
            pin = None
        elif macro and words[0] == 'END' and words[1:] == [macro]:
            macro = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', action='append', required=True,
                        help='standard cell Liberty (every corner may be given)')
    parser.add_argument('--lef', action='append', default=[], help='standard cell LEF')
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--platform-config', required=True,
                        help="the platform's config.mk, for its DONT_USE_CELLS")
    parser.add_argument('--out', required=True, help='output folder')
    options = parser.parse_args()

    library = {}
    for path in options.liberty:
        for name, cell in read_liberty(path).items():
            library.setdefault(name, cell)
    if not library:
        sys.exit('cell_list: no cells in the Liberty files')

    banned = {}
    for name in sorted(library):
        reason = classify(name, library[name])
        if reason:
            banned[name] = reason
    for name in platform_dont_use(options.platform_config):
        if '*' in name:
            sys.exit(f'cell_list: pattern {name} in the platform list is not supported')
        banned.setdefault(name, 'flow default')

    approved = {name: 'cell' for name in library if name not in banned}
    for path in options.lef:
        for name, has_signal in lef_cells(path).items():
            if name in library or name in banned:
                continue
            if has_signal:
                banned[name] = 'no Liberty model'
            else:
                approved[name] = 'physical'
    for path in options.macro_liberty:
        for name in read_liberty(path):
            approved[name] = 'macro'

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'banned.tsv').write_text(''.join(f'{name}\t{banned[name]}\n' for name in sorted(banned)))
    (out / 'approved.tsv').write_text(''.join(f'{name}\t{approved[name]}\n' for name in sorted(approved)))
    (out / 'dont_use.txt').write_text(''.join(f'{name}\n' for name in sorted(banned)))

    width = max(len(name) for name in banned)
    for name in sorted(banned):
        print(f'{name:<{width}}  {banned[name]}')
    reasons = {}
    for reason in banned.values():
        key = re.sub(r' \(.*\)$', '', reason)
        key = re.sub(r'^\d+ transistors', 'four or more transistors', key)
        key = re.sub(r'^AND-OR of \d+', 'AND-OR of five or more', key)
        key = re.sub(r'^\d+-input XOR', 'three-input XOR', key)
        reasons[key] = reasons.get(key, 0) + 1
    summary = ', '.join(f'{count} {reason}' for reason, count in sorted(reasons.items()))
    print(f'banned {len(banned)} cells ({summary}); approved {len(approved)}')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f'cell_list: {error}')
