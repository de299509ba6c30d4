#!/bin/sh
# The reset simulation must fail on a copy of the RTL in which the timebase's slot flag has lost its reset value,
# so that the slot flag, and pe_rx_ready behind it, stay unknown.
set -e
rtl=${1:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"
if ! grep -q "^      slot_first <= 1'b1;$" "$work/rtl/tgen_timebase.sv"; then
  echo "tgen_timebase.sv has no reset of slot_first to remove"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -i "/^      slot_first <= 1'b1;$/d" "$work/rtl/tgen_timebase.sv"

if sh scripts/reset_x.sh "$work/rtl" "$work/run" > "$work/check.log" 2>&1; then
  echo "the reset simulation passed a flop without its reset"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL: pe_rx_ready is unknown after the reset" "$work/check.log"; then
  echo "the reset simulation failed, but not on pe_rx_ready:"
  grep FAIL "$work/check.log" || tail -5 "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
