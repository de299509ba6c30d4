#!/bin/sh
# make eco-src must stop when a patch in eco/ does not apply exactly: a copy of the project whose RTL patch expects
# a line that the RTL does not have.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r Makefile rtl tb model design.json frozen eco flow "$work/"
sed -i '0,/^-  output logic \[7:0\]  cfg_prefix,$/s//-  output logic [7:0]  cfg_prefix_missing,/' "$work/eco/rtl.patch"
if grep -q "cfg_prefix_missing" "$work/eco/rtl.patch"; then :; else
  echo "FAIL: the bad patch could not be made"
  exit 1
fi
if make -C "$work" eco-src > "$work/log" 2>&1; then
  echo "FAIL: make eco-src accepted a patch that does not apply"
  exit 1
fi
if grep -q "eco/rtl.patch does not apply" "$work/log"; then
  echo "pass: make eco-src stops on a patch that does not apply"
  exit 0
fi
echo "FAIL: make eco-src stopped without naming the patch"
tail -5 "$work/log"
exit 1
