#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain, position and flop, as scan_chains.py writes it")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SCD", "SCE"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = [line.split("\t")[2].strip() for line in open(args.order) if line.split("\t")[0] == str(args.chain)]
    if not flops:
        print(f"FAIL chain {args.chain} is not in {args.order}")
        return 1
    victim = flops[len(flops) // 2]

    # the middle flop of the chain loses its scan data or its scan enable
    text = open(args.netlist).read()
    name = re.escape(victim)
    match = re.search(r"(?:\\" + name + r"|\b" + name + r")\s*\(", text)
    if not match:
        print(f"FAIL instance {victim} not found")
        return 1
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % args.pin, f".{args.pin}(1'b0)", statement)
    if count != 1:
        print(f"FAIL {victim} has no {args.pin} connection")
        return 1
    open(args.out, "w").write(text[:match.start()] + changed + text[end:])
    print(f"chain {args.chain}: {args.pin} of {victim} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
