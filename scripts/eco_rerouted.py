#!/usr/bin/env python3
"""Counts the nets whose routing differs between two DEF files of the same block.

A net's routing is the text of its ROUTED statement (wires and vias, in the DEF's own order); a net that is in
both files with different routing counts as rerouted, one that is only in the second as added, one that is only
in the first as removed. A file without a NETS section, or whose NETS section ends early, stops the script.

Usage: eco_rerouted.py FROZEN.def ECO.def [LIST]   (LIST receives the rerouted nets' names, one a line)
"""
import sys


def routed_nets(path):
    """Each net's routing text, from the NETS section of a DEF file."""
    table = {}
    in_nets = False
    ended = False
    name = None
    parts = []
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets = True
                continue
            if text.startswith("END NETS"):
                ended = True
                break
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            if name is not None and text.endswith(";"):
                joined = " ".join(parts)
                start = joined.find("+ ROUTED")
                table[name] = joined[start:] if start >= 0 else ""
                name = None
    if not in_nets or not ended:
        sys.exit("eco_rerouted: %s has no complete NETS section" % path)
    if not table:
        sys.exit("eco_rerouted: %s lists no net" % path)
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    frozen = routed_nets(sys.argv[1])
    eco = routed_nets(sys.argv[2])
    rerouted = sorted(name for name in eco if name in frozen and eco[name] != frozen[name])
    added = [name for name in eco if name not in frozen]
    removed = [name for name in frozen if name not in eco]
    print("nets rerouted %d" % len(rerouted))
    print("nets added %d" % len(added))
    print("nets removed %d" % len(removed))
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as listing:
            listing.write("".join(name + "\n" for name in rerouted))


if __name__ == "__main__":
    main()
