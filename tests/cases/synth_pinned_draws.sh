#!/bin/sh
# scripts/synth_pinned.sh must stop when no attempt draws the pinned netlist, when the pin file holds no checksum
# and when the command writes no netlist, and must pass when a later attempt draws the pinned one. The command here
# stands in for synthesis: it writes one of two netlists in turn, as the installed yosys does at random.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/draw.sh" << 'EOF'
#!/bin/sh
# writes netlist A on the first call and netlist B on every later one
if [ -f "$1.count" ]; then echo "module b; endmodule" > "$1"; else echo "module a; endmodule" > "$1"; touch "$1.count"; fi
EOF
echo "module b; endmodule" > "$work/b.v"
echo "$(sha256sum "$work/b.v" | cut -d' ' -f1)  netlist B" > "$work/pin_b"
echo "0000000000000000000000000000000000000000000000000000000000000000  a netlist never drawn" > "$work/pin_never"
echo "no checksum here" > "$work/pin_bad"
status=0

if sh scripts/synth_pinned.sh 3 "$work/pin_never" "$work/n.v" sh "$work/draw.sh" "$work/n.v" > "$work/log1" 2>&1; then
  echo "FAIL: synth_pinned accepted netlists that never matched the pin"; status=1
elif grep -q "no attempt of 3 drew the pinned netlist" "$work/log1"; then
  echo "pass: synth_pinned stops when no attempt draws the pinned netlist"
else
  echo "FAIL: synth_pinned stopped without saying that no attempt matched"; tail -3 "$work/log1"; status=1
fi

rm -f "$work/n.v" "$work/n.v.count"
if sh scripts/synth_pinned.sh 3 "$work/pin_bad" "$work/n.v" sh "$work/draw.sh" "$work/n.v" > "$work/log2" 2>&1; then
  echo "FAIL: synth_pinned accepted a pin file without a checksum"; status=1
else
  echo "pass: synth_pinned stops on a pin file without a checksum"
fi

if sh scripts/synth_pinned.sh 3 "$work/pin_b" "$work/n.v" true > "$work/log3" 2>&1; then
  echo "FAIL: synth_pinned accepted a command that wrote no netlist"; status=1
else
  echo "pass: synth_pinned stops when the command writes no netlist"
fi

rm -f "$work/n.v" "$work/n.v.count"
if sh scripts/synth_pinned.sh 3 "$work/pin_b" "$work/n.v" sh "$work/draw.sh" "$work/n.v" > "$work/log4" 2>&1 &&
   grep -q "attempt 2 drew the pinned netlist" "$work/log4"; then
  echo "pass: synth_pinned draws again until the pinned netlist comes (attempt 2)"
else
  echo "FAIL: synth_pinned did not take the pinned netlist of the second attempt"; tail -3 "$work/log4"; status=1
fi
exit $status
