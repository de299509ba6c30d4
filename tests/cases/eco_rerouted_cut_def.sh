#!/bin/sh
# scripts/eco_rerouted.py must stop on a DEF without a NETS section and on one whose NETS section is cut short,
# and count two rerouted, one added and one removed net in a small pair of DEF files.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

cat > "$work/frozen.def" <<'DEF'
NETS 4 ;
- a ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 0 0 ) ( 100 0 ) ;
- e ( u9 A ) ( u10 Y )
  + ROUTED M4 ( 0 0 ) ( 50 0 ) ;
- b ( u3 A ) ( u4 Y )
  + ROUTED M3 ( 0 0 ) ( 0 100 ) ;
- c ( u5 A ) ( u6 Y ) ;
END NETS
DEF
cat > "$work/eco.def" <<'DEF'
NETS 4 ;
- a ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 0 0 ) ( 200 0 ) ;
- e ( u9 A ) ( u10 Y )
  + ROUTED M4 ( 0 0 ) ( 50 0 )
    NEW M4 ( 50 0 ) ( 50 50 ) ;
- b ( u3 A ) ( u4 Y )
  + ROUTED M3 ( 0 0 ) ( 0 100 ) ;
- d ( u7 A ) ( u8 Y ) ;
END NETS
DEF
printf 'VERSION 5.8 ;\nEND DESIGN\n' > "$work/no_nets.def"
head -4 "$work/eco.def" > "$work/cut.def"

for bad in no_nets cut; do
  if python3 scripts/eco_rerouted.py "$work/frozen.def" "$work/$bad.def" > /dev/null 2>&1; then
    echo "FAIL: eco_rerouted.py accepted $bad.def"
    failed=1
  fi
done
counts=$(python3 scripts/eco_rerouted.py "$work/frozen.def" "$work/eco.def" | tr '\n' ' ')
if [ "$counts" != "nets rerouted 2 nets added 1 nets removed 1 " ]; then
  echo "FAIL: eco_rerouted.py counted '$counts'"
  failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "pass: eco_rerouted.py stops on both bad inputs and counts the small pair"
fi
exit "$failed"
