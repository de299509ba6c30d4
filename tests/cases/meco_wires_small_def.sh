#!/bin/sh
# scripts/meco_wires.py must give the steps of a small net's routing (a starred point, a via, a patch) and stop on a
# listed net without routing.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

cat > "$work/routed.def" <<'DEF'
NETS 2 ;
- a ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 100 200 ) ( 300 * )
    NEW M1 ( 300 200 ) VIA12
    NEW M3 ( 400 500 ) RECT ( -9 -23 9 0 ) ;
- b ( u3 A ) ( u4 Y ) ;
END NETS
DEF
printf 'a\n' > "$work/a.txt"
printf 'b\n' > "$work/b.txt"

expected='NET a|PATH M2|POINT 100 200|POINT 300 200|PATH M1|POINT 300 200|VIA VIA12|PATH M3|POINT 400 500|RECT -9 -23 9 0'
steps=$(python3 scripts/meco_wires.py "$work/routed.def" "$work/a.txt" | paste -sd'|' -)
if [ "$steps" != "$expected" ]; then
  echo "FAIL: meco_wires.py gave '$steps'"
  failed=1
fi
if python3 scripts/meco_wires.py "$work/routed.def" "$work/b.txt" > /dev/null 2>&1; then
  echo "FAIL: meco_wires.py accepted a net without routing"
  failed=1
fi
if [ "$failed" -eq 0 ]; then
  echo "pass: meco_wires.py reads the small net and stops on the unrouted one"
fi
exit "$failed"
