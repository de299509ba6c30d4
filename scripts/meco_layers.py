#!/usr/bin/env python3
"""Metal layers and vias that the routing of the listed nets uses in a DEF file.

Usage: meco_layers.py ROUTED.def NETS   (NETS: one net name a line)
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rerouted import routed_nets  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    table = routed_nets(sys.argv[1])
    with open(sys.argv[2]) as listing:
        names = [line.strip() for line in listing if line.strip()]
    layers = set()
    vias = set()
    for name in names:
        if name not in table:
            sys.exit("meco_layers: net %s is not in %s" % (name, sys.argv[1]))
        if not table[name]:
            sys.exit("meco_layers: net %s has no routing in %s" % (name, sys.argv[1]))
        for word in table[name].split():
            if re.fullmatch(r"M\d+", word):
                layers.add(word)
            elif re.fullmatch(r"V\w+", word) or word.startswith("via"):
                vias.add(word)
    print("layers %s" % " ".join(sorted(layers, key=lambda layer: int(layer[1:]))))
    print("vias %s" % " ".join(sorted(vias)))


if __name__ == "__main__":
    main()
