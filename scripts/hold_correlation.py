#!/usr/bin/env python3
import argparse
import math
import statistics
import sys

COLUMNS = ["pin", "class", "slack_ps", "link_kind", "startpoint"]
REQUIRED = ["scan_link", "active_set", "macro_input", "port_register", "functional", "scan_input_port"]
ORDER = REQUIRED + ["macro_output", "clock_gate", "output_port", "scan_enable"]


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


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def round_up(value):
    return max(0.0, math.ceil(value * 2) / 2)


# the smallest margin that keeps every routed slack at or above floor: the worst shift of the endpoints that repair
# would leave near the margin, and at least the estimated slack of every endpoint that missed floor once routed
def margin(pairs, floor, near):
    shifts = [routed - estimated for estimated, routed in pairs if estimated < near]
    shift = floor - min(shifts) if shifts else floor
    missed = [estimated for estimated, routed in pairs if routed < floor]
    seen = max(missed) + 0.1 if missed else -math.inf
    return round_up(max(shift, seen)), len(shifts)


def main():
    parser = argparse.ArgumentParser(description="estimated against routed hold slack at FF, by endpoint class")
    parser.add_argument("estimated")
    parser.add_argument("routed")
    parser.add_argument("--margin", type=float, required=True, help="the stage's hold margin (ps)")
    parser.add_argument("--floor", type=float, default=3.0, help="the routed repair's hold margin (ps)")
    parser.add_argument("--near", type=float, help="estimated slack below which an endpoint sets the shift (ps); "
                        "default the stage margin plus 20")
    arguments = parser.parse_args()
    near = arguments.near if arguments.near is not None else arguments.margin + 20.0

    estimated = read_table(arguments.estimated)
    routed = read_table(arguments.routed)

    joined = {}
    changed = 0
    lost = []
    gained = []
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
        name = kind if kind != "scan_link" else f"scan_link.{link}"
        joined.setdefault(kind, []).append((slack, routed_slack))
        if kind == "scan_link":
            joined.setdefault(name, []).append((slack, routed_slack))
    if not joined:
        fail("no endpoint is timed in both tables")
    missing = [kind for kind in REQUIRED if kind not in joined]
    if missing:
        fail(f"no timed endpoint of class {', '.join(missing)} in both tables")

    only_estimated = sum(1 for pin in estimated if pin not in routed)
    only_routed = sum(1 for pin in routed if pin not in estimated)
    print(f"estimated {arguments.estimated}, routed {arguments.routed}")
    print(f"stage margin {arguments.margin:g} ps, floor {arguments.floor:g} ps, shift from estimated slack below "
          f"{near:g} ps; delta is routed less estimated slack at FF (ps)")
    print(f"pins only estimated {only_estimated}, only routed {only_routed}, timed only estimated {len(lost)}, "
          f"timed only routed {len(gained)}, class changed {changed}")
    for pin in lost[:5]:
        print(f"  timed only estimated: {pin}")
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
            pairs = everything
        else:
            pairs = joined[kind]
            if not kind.startswith("scan_link."):
                everything.extend(pairs)
        deltas = [routed_slack - slack for slack, routed_slack in pairs]
        kept = [(slack, routed_slack) for slack, routed_slack in pairs if slack >= arguments.margin]
        margin_0, count = margin(pairs, 0.0, near)
        margin_floor, _ = margin(pairs, arguments.floor, near)
        values = [kind, len(pairs), f"{statistics.median(deltas):+.1f}", f"{quantile(deltas, 0.01):+.1f}",
                  f"{min(deltas):+.1f}", sum(1 for _, routed_slack in kept if routed_slack < 0),
                  sum(1 for _, routed_slack in kept if routed_slack < arguments.floor), count,
                  f"{margin_0:.1f}", f"{margin_floor:.1f}"]
        print("  ".join(f"{item:>8}" if index else f"{item:<28}" for index, item in enumerate(values)))


if __name__ == "__main__":
    main()
