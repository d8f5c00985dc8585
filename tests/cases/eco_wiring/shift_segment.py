#!/usr/bin/env python3
# ---------------------------------------------------------------
# shift_segment.py: moves one held net's wire in a DEF copy
# ---------------------------------------------------------------
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--net", required=True)
parser.add_argument("--layer", default="M3")
parser.add_argument("--shift", type=int, default=36, help="in database units, along x")
args = parser.parse_args()

# The first straight segment of the net on the layer moves sideways.
point = re.compile(r"\( (-?\d+) (-?\d+|\*) (?:(-?\d+) )?\) \( (-?\d+|\*) (-?\d+|\*) (?:(-?\d+) )?\)")
section = None
in_net = False
moved = False
with open(args.def_in) as source, open(args.def_out, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        if section == "NETS" and words[:1] == ["-"]:
            in_net = words[1] == args.net
        if in_net and not moved and f" {args.layer} " in line:
            match = point.search(line)
            if match and match.group(4) == "*" and match.group(2) != "*":
                x = int(match.group(1)) + args.shift
                start, end = match.span(1)
                line = line[:start] + str(x) + line[end:]
                moved = True
        target.write(line)

if not moved:
    raise SystemExit(f"shift_segment: no vertical {args.layer} segment of {args.net} found")
print(f"shift_segment: one {args.layer} segment of {args.net} moved by {args.shift}")
