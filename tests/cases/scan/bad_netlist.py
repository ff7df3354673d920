#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

FLOP = re.compile(r"^ (SDFH\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = r"\.{}\(([^()]*)\)"


def pin(block, name):
    return re.search(PIN.format(name), block).group(1)


def rewire(block, name, net):
    return re.sub(PIN.format(name), lambda match: f".{name}({net})", block)


parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan fault.")
parser.add_argument("netlist", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--fault", choices=("cut", "skip", "enable"), required=True)
parser.add_argument("--flop", type=int, default=5000, help="scan flop, counted in netlist order")
args = parser.parse_args()

text = args.netlist.read_text()
flops = list(FLOP.finditer(text))
target = flops[args.flop]
block = target.group(0)
edits = {}

# cut: the flop's SI goes back to its own QN, so the chain stops at the flop before it
if args.fault == "cut":
    edits[target] = rewire(block, "SI", pin(block, "QN"))

# skip: the next flop takes this flop's SI, which leaves a complete but shorter chain and one flop outside it
if args.fault == "skip":
    following = next(flop for flop in flops if pin(flop.group(0), "SI") == pin(block, "QN"))
    edits[following] = rewire(following.group(0), "SI", pin(block, "SI"))
    edits[target] = rewire(block, "SI", pin(block, "QN"))

# enable: SE held low, so the flop captures D during shift
if args.fault == "enable":
    edits[target] = rewire(block, "SE", "1'b0")

pieces = []
last = 0
for match in sorted(edits, key=lambda match: match.start()):
    pieces += [text[last:match.start()], edits[match]]
    last = match.end()
pieces.append(text[last:])
args.output.write_text("".join(pieces))
print(f"{args.fault} at {target.group(2).strip()}")
