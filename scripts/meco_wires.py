#!/usr/bin/env python3
"""The routing of the listed nets in a DEF file, one step a line, for flow/meco_finish.tcl to encode:
NET name, PATH layer, POINT x y [extension], VIA name, RECT dx1 dy1 dx2 dy2. A listed net without routing stops it.

Usage: meco_wires.py ROUTED.def NETS   (NETS: one net name a line)
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rerouted import routed_nets  # noqa: E402


def steps(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    if tokens[:2] != ["+", "ROUTED"]:
        sys.exit("meco_wires: routing does not start with + ROUTED: %s" % text[:80])
    position = 2
    last = None
    out = []
    while position < len(tokens):
        token = tokens[position]
        if token in ("NEW", ";"):
            position += 1
            continue
        if token == "+":
            break
        out.append("PATH %s" % token)
        position += 1
        while position < len(tokens) and tokens[position] not in ("NEW", ";", "+"):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if last is None and "*" in values[:2]:
                    sys.exit("meco_wires: a path starts with *")
                x = last[0] if values[0] == "*" else values[0]
                y = last[1] if values[1] == "*" else values[1]
                last = (x, y)
                out.append(("POINT %s %s %s" % (x, y, " ".join(values[2:]))).strip())
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                out.append("RECT %s" % " ".join(tokens[position + 2:end]))
                position = end + 1
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                sys.exit("meco_wires: %s in the routing is not handled" % token)
            else:
                out.append("VIA %s" % token)
                position += 1
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    table = routed_nets(sys.argv[1])
    with open(sys.argv[2]) as listing:
        names = [line.strip() for line in listing if line.strip()]
    for name in names:
        if not table.get(name):
            sys.exit("meco_wires: net %s has no routing in %s" % (name, sys.argv[1]))
        print("NET %s" % name)
        print("\n".join(steps(table[name])))


if __name__ == "__main__":
    main()
