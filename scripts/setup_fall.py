#!/usr/bin/env python3
"""Compares the setup slack of each endpoint at two stages, as written by scripts/setup_fall.tcl.

An endpoint is the patch's when its worst path at either stage is. The fall is the first stage's slack less the
second's; only endpoints within 150 ps at both stages are compared.

Usage: setup_fall.py ESTIMATED.txt ROUTED.txt
"""
import statistics
import sys


def read_rows(path):
    rows = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("patch", "frozen"):
                sys.exit("setup_fall: cannot read the line '%s' of %s" % (line.rstrip(), path))
            rows[fields[0]] = (float(fields[1]), fields[2])
    if not rows:
        sys.exit("setup_fall: %s lists no endpoint" % path)
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimated = read_rows(sys.argv[1])
    routed = read_rows(sys.argv[2])
    falls = {"patch": [], "frozen": []}
    for pin in sorted(set(estimated) & set(routed)):
        early, early_class = estimated[pin]
        late, late_class = routed[pin]
        endpoint_class = "patch" if "patch" in (early_class, late_class) else "frozen"
        falls[endpoint_class].append((early - late, early, late, pin))
    for endpoint_class, rows in falls.items():
        if not rows:
            print("%s: no endpoint" % endpoint_class)
            continue
        values = sorted(row[0] for row in rows)
        ninetieth = values[min(len(values) - 1, int(0.9 * len(values)))]
        below = [row for row in rows if row[2] < 0]
        print("%s endpoints %d fall mean %.1f median %.1f 90th %.1f largest %.1f, routed below 0: %d" % (
            endpoint_class, len(rows), statistics.mean(values), statistics.median(values), ninetieth, values[-1],
            len(below)))
        for fall, early, late, pin in sorted(rows, key=lambda row: row[2])[:10]:
            print("  %s estimated %.1f routed %.1f fall %.1f" % (pin, early, late, fall))


if __name__ == "__main__":
    main()
