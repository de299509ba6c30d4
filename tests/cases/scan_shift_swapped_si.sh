#!/bin/sh
# The scan shift simulation must fail on a copy of the netlist in which two neighbouring flops of one chain have
# their scan inputs swapped: the chain then skips one flop, which loops on itself.
set -e
netlist=${1:-build/tgen/final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$netlist" "$work/swapped.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flops = {}
for match in re.finditer(r"^ SDFH\w+ (\\\S+ |\S+) \((.*?)\);$", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", match.group(2)))
    flops[match.group(1)] = (match, pins)
by_scan_input = {pins["SI"]: name for name, (match, pins) in flops.items()}
by_output = {pins["QN"]: name for name, (match, pins) in flops.items()}
for name in sorted(flops):
    match, pins = flops[name]
    following = by_scan_input.get(pins["QN"])
    if pins["SI"] in by_output and following and following != name:
        break
else:
    sys.exit("no two neighbouring flops joined without a buffer")

# the first flop takes its own output, the second the net the first one took
first, second = flops[name][0], flops[following][0]
edits = [(first, flops[name][1]["SI"], flops[name][1]["QN"]), (second, flops[following][1]["SI"], flops[name][1]["SI"])]
for match, old, new in sorted(edits, key=lambda edit: -edit[0].start()):
    block = match.group(0).replace(f".SI({old})", f".SI({new})")
    text = text[:match.start()] + block + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"swapped the scan inputs of {name.strip()} and {following.strip()}")
PYTHON

if python3 scripts/scan_shift.py "$work/swapped.v" --out "$work/run" > "$work/check.log" 2>&1; then
  echo "the scan shift simulation passed a broken chain"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL: chain [0-7]: [1-9][0-9]* of [0-9]* bits wrong" "$work/check.log"; then
  echo "the scan shift check failed, but not in the simulation:"
  grep FAIL "$work/check.log" || tail -5 "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
