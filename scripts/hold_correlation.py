#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

COLUMNS = ["pin", "class", "slack_ps", "link_kind", "startpoint"]
REQUIRED = ["scan_link", "active_set", "macro_input", "port_register", "functional", "scan_input_port"]
ORDER = REQUIRED + ["macro_output", "clock_gate", "output_port", "scan_enable"]
LINKS = ["scan_link.same_leaf", "scan_link.same_gate_branch", "scan_link.other_gate_branch"]


def fail(message):
    print(f"hold correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1].isidentifier():
            fail(f"{path} line {number}: cannot parse {line!r}")
        pin, kind, text = fields[0], fields[1], fields[2]
        if text == "untimed":
            slack = None
        else:
            try:
                slack = float(text)
            except ValueError:
                fail(f"{path} line {number}: slack {text!r} is not a number")
            if not math.isfinite(slack):
                fail(f"{path} line {number}: slack {text!r} is not finite")
        if pin in rows:
            fail(f"{path} line {number}: {pin} appears twice")
        rows[pin] = (kind, slack, fields[3])
    if not rows:
        fail(f"{path}: no endpoint rows")
    return rows


# a database's stage margin: the base, then the classes that its repair gave a margin of their own
def read_margins(text):
    base, *classes = text.split(",")
    margins = {}
    try:
        margins[None] = float(base)
    except ValueError:
        fail(f"margin {text!r}: the base {base!r} is not a number")
    for item in classes:
        kind, _, value = item.partition("=")
        if kind not in ORDER + LINKS:
            fail(f"margin {text!r}: no class {kind!r}")
        try:
            margins[kind] = float(value)
        except ValueError:
            fail(f"margin {text!r}: the margin of {kind} {value!r} is not a number")
    return margins


def class_margin(margins, kind, link):
    return margins.get(f"{kind}.{link}", margins.get(kind, margins[None]))


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def round_up(value):
    return max(0.0, math.ceil(value * 2) / 2)


# the smallest margin that keeps every routed slack at or above floor: the worst shift of the endpoints that repair
# would leave near the margin, and at least the estimated slack of every endpoint that missed floor once routed
def margin(pairs, floor):
    shifts = [routed - estimated for estimated, routed, near in pairs if estimated < near]
    shift = floor - min(shifts) if shifts else floor
    missed = [estimated for estimated, routed, _ in pairs if routed < floor]
    seen = max(missed) + 0.1 if missed else -math.inf
    return round_up(max(shift, seen)), len(shifts)


def main():
    parser = argparse.ArgumentParser(description="estimated against routed hold slack at FF, by endpoint class")
    parser.add_argument("tables", nargs="+", metavar="estimated routed",
                        help="an estimated and a routed table of one database; more pairs join other databases")
    parser.add_argument("--margin", action="append", required=True,
                        help="the stage's hold margin (ps) of each pair in turn, as BASE[,CLASS=PS...] where the "
                        "repair gave classes margins of their own")
    parser.add_argument("--floor", type=float, default=3.0, help="the routed repair's hold margin (ps)")
    parser.add_argument("--near", type=float, help="estimated slack below which an endpoint sets the shift (ps); "
                        "default the endpoint's stage margin plus 20")
    arguments = parser.parse_args()
    if len(arguments.tables) % 2:
        fail("the tables do not come in estimated and routed pairs")
    databases = list(zip(arguments.tables[0::2], arguments.tables[1::2]))
    if len(arguments.margin) != len(databases):
        fail(f"{len(databases)} pairs of tables but {len(arguments.margin)} margins")

    joined = {}
    summaries = []
    for (estimated_path, routed_path), text in zip(databases, arguments.margin):
        margins = read_margins(text)
        estimated = read_table(estimated_path)
        routed = read_table(routed_path)
        changed = 0
        lost = []
        gained = []
        timed = 0
        for pin, (kind, slack, link) in estimated.items():
            if pin not in routed:
                continue
            routed_kind, routed_slack, _ = routed[pin]
            if slack is None and routed_slack is None:
                continue
            if routed_slack is None:
                lost.append(pin)
                continue
            if slack is None:
                gained.append(pin)
                continue
            changed += routed_kind != kind
            timed += 1
            limit = class_margin(margins, kind, link)
            near = arguments.near if arguments.near is not None else limit + 20.0
            entry = (slack, routed_slack, near, limit)
            joined.setdefault(kind, []).append(entry)
            if kind == "scan_link":
                joined.setdefault(f"scan_link.{link}", []).append(entry)
        if not timed:
            fail(f"no endpoint is timed in both {estimated_path} and {routed_path}")
        only_estimated = sum(1 for pin in estimated if pin not in routed)
        only_routed = sum(1 for pin in routed if pin not in estimated)
        summaries.append((estimated_path, routed_path, text, only_estimated, only_routed, lost, gained, changed))
    missing = [kind for kind in REQUIRED if kind not in joined]
    if missing:
        fail(f"no timed endpoint of class {', '.join(missing)} in both tables")

    for estimated_path, routed_path, text, only_estimated, only_routed, lost, gained, changed in summaries:
        print(f"estimated {estimated_path}, routed {routed_path}, stage margin {text} ps")
        print(f"pins only estimated {only_estimated}, only routed {only_routed}, timed only estimated {len(lost)}, "
              f"timed only routed {len(gained)}, class changed {changed}")
        for pin in lost[:5]:
            print(f"  timed only estimated: {pin}")
    window = f"below {arguments.near:g} ps" if arguments.near is not None else "within 20 ps above its stage margin"
    print(f"floor {arguments.floor:g} ps, shift from estimated slack {window}; delta is routed less estimated slack "
          f"at FF (ps)")
    print()
    header = ["class", "endpoints", "median", "p1", "min", "miss_0", f"miss_{arguments.floor:g}", "near",
              "margin_0", f"margin_{arguments.floor:g}"]
    print("  ".join(f"{item:>8}" if index else f"{item:<28}" for index, item in enumerate(header)))
    everything = []
    kinds = []
    for kind in [kind for kind in ORDER if kind in joined] + sorted(kind for kind in joined if kind not in ORDER):
        if not kind.startswith("scan_link."):
            kinds.append(kind)
        if kind == "scan_link":
            kinds.extend(sorted(name for name in joined if name.startswith("scan_link.")))
    for kind in kinds + ["all"]:
        if kind == "all":
            entries = everything
        else:
            entries = joined[kind]
            if not kind.startswith("scan_link."):
                everything.extend(entries)
        pairs = [(slack, routed_slack, near) for slack, routed_slack, near, _ in entries]
        deltas = [routed_slack - slack for slack, routed_slack, _ in pairs]
        kept = [routed_slack for slack, routed_slack, _, limit in entries if slack >= limit]
        margin_0, count = margin(pairs, 0.0)
        margin_floor, _ = margin(pairs, arguments.floor)
        values = [kind, len(pairs), f"{statistics.median(deltas):+.1f}", f"{quantile(deltas, 0.01):+.1f}",
                  f"{min(deltas):+.1f}", sum(1 for routed_slack in kept if routed_slack < 0),
                  sum(1 for routed_slack in kept if routed_slack < arguments.floor), count,
                  f"{margin_0:.1f}", f"{margin_floor:.1f}"]
        print("  ".join(f"{item:>8}" if index else f"{item:<28}" for index, item in enumerate(values)))


if __name__ == "__main__":
    main()
