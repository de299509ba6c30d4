#!/usr/bin/env python3
"""The metal-only change's report, from the stage reports in DIR/reports: spares used by type, nets changed, layers
touched, route time, and setup at SS and hold at FF before and after in both modes. A missing report stops it.

Usage: meco_summary.py DIR
"""
import collections
import os
import sys


def lines(path):
    if not os.path.exists(path):
        sys.exit("meco_summary: no %s" % path)
    with open(path) as report:
        return [line.rstrip("\n") for line in report]


def figures(path):
    return dict(line.split()[:2] for line in lines(path) if line.strip())


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    reports = os.path.join(sys.argv[1], "reports")
    mapping = lines(os.path.join(reports, "meco_1_mapping.txt"))
    header = mapping.index("function spare master distance_um")
    used = [line.split() for line in mapping[header + 1:] if line.strip()]
    used = [entry for entry in used if len(entry) == 4]
    by_master = collections.Counter(entry[2] for entry in used)
    out = ["metal-only change summary (%s)" % sys.argv[1], ""]
    out.append("spares used %d, by type:" % len(used))
    out += ["  %s %d" % (master, count) for master, count in sorted(by_master.items())]
    out.append("farthest spare from its logic %.1f um" % max(float(entry[3]) for entry in used))
    out.append("")
    out += [line for line in mapping if line.startswith("changed nets")]
    out += lines(os.path.join(reports, "meco_routing.txt"))[:5]
    out += lines(os.path.join(reports, "meco_2_route.txt"))
    out.append("")
    out.append("mode figure before after")
    for mode in ("func", "shift"):
        before = figures(os.path.join(reports, "meco_before_%s.figures" % mode))
        after = figures(os.path.join(reports, "meco_after_%s.figures" % mode))
        for key in ("setup_wns_slow_ps", "setup_tns_slow_ps", "hold_wns_fast_ps", "hold_tns_fast_ps"):
            out.append("%s %s %s %s" % (mode, key, before[key], after[key]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
