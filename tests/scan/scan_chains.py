#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"__se?df\w*_\d+$")
FLOP = re.compile(r"__s?e?df\w*_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAINS = 8


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(items):
    if not items:
        return None
    if items[0] == "{" and items[-1] == "}":
        members = []
        start = 1
        for index in range(1, len(items)):
            if items[index] in (",", "}"):
                members.append(net_name(items[start:index]))
                start = index + 1
        return tuple(members)
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0].lstrip(chr(92))}[{items[2]}]"
    if len(items) == 1:
        return items[0].lstrip("\\")
    raise NetlistError(f"connection not understood: {' '.join(items)}")


def parse(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    words = tokens(text)
    position = 0
    module = None
    cells = {}
    aliases = []
    ports = {}
    while position < len(words):
        word = words[position]
        if word == "module":
            module = words[position + 1]
            end = words.index(";", position)
            position = end + 1
            continue
        if word == "endmodule":
            if module == top:
                break
            module = None
            position += 1
            continue
        if module != top:
            position += 1
            continue
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        if word in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name.lstrip("\\")] = (word, width)
            continue
        if word in ("wire", "supply0", "supply1", "tri"):
            continue
        if word == "assign":
            equal = statement.index("=")
            aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"statement not understood near: {' '.join(statement[:8])}")
        cell, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = statement[index + 1]
            depth = 1
            close = index + 3
            while depth:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                close += 1
            pins[pin] = net_name(statement[index + 3:close - 1])
            index = close
        cells[name] = (cell, pins)
    if not cells:
        raise NetlistError(f"{path}: no module {top} with instances")
    return cells, aliases, ports


class Graph:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.root = {}
        for left, right in aliases:
            self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if not isinstance(net, str) or "'" in net:
                    continue
                if self.is_input(cell, pin):
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    @staticmethod
    def is_input(cell, pin):
        if SCAN_FLOP.search(cell):
            return pin == "SCD"
        if BUFFER.search(cell) or INVERTER.search(cell):
            return pin == "A"
        return False

    def endpoints(self, net, ports):
        # scan inputs and scan_out ports behind buffers and inverters
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in ports:
                if self.find(port) == current:
                    found.append(("port", port, parity))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if pin == "SCD":
                    found.append(("flop", name, parity))
                else:
                    output = pins.get("X") if BUFFER.search(cell) else pins.get("Y")
                    if output is not None:
                        pending.append((self.find(output), parity ^ bool(INVERTER.search(cell))))
        return found


def trace(cells, aliases, ports):
    graph = Graph(cells, aliases)
    outputs = [f"scan_out[{index}]" for index in range(CHAINS)]
    for index in range(CHAINS):
        for name in (f"scan_in[{index}]", outputs[index]):
            if name.split("[")[0] not in ports:
                raise NetlistError(f"no port {name}")
    chains = []
    owner = {}
    for index in range(CHAINS):
        flops = []
        parity = 0
        net = f"scan_in[{index}]"
        while True:
            found = graph.endpoints(net, outputs)
            if not found:
                where = f"after {flops[-1]}" if flops else "at its input"
                raise NetlistError(f"chain {index} is open {where}: net {net} reaches no scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise NetlistError(f"chain {index} branches at net {net}: {names}")
            kind, name, step = found[0]
            parity ^= step
            if kind == "port":
                if name != outputs[index]:
                    raise NetlistError(f"chain {index} ends at {name}")
                break
            if name in owner:
                raise NetlistError(f"chain {index} reaches {name}, which is on chain {owner[name]}")
            owner[name] = index
            flops.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no Q")
        if not flops:
            raise NetlistError(f"chain {index} holds no flop")
        chains.append((flops, parity))
    unchained = sorted(name for name, (cell, _) in cells.items() if FLOP.search(cell) and name not in owner)
    return chains, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dalea_brg")
    parser.add_argument("--order", help="chain, position and flop, one line each")
    parser.add_argument("--plusargs", help="chain lengths and inversions for the shift bench")
    args = parser.parse_args()

    try:
        cells, aliases, ports = parse(args.netlist, args.top)
        chains, unchained = trace(cells, aliases, ports)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    for index, (flops, parity) in enumerate(chains):
        inverted = ", inverted" if parity else ""
        print(f"chain {index}: {len(flops)} flops{inverted}, {flops[0]} to {flops[-1]}")
    print(f"flops on chains: {sum(len(flops) for flops, _ in chains)}")
    if unchained:
        print(f"FAIL {len(unchained)} flops on no chain, first {unchained[0]}")
        return 1

    if args.order:
        with open(args.order, "w") as handle:
            for index, (flops, _) in enumerate(chains):
                for position, name in enumerate(flops):
                    handle.write(f"{index}\t{position}\t{name}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for index, (flops, parity) in enumerate(chains):
                handle.write(f"+length{index}={len(flops)} +inverted{index}={parity}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
