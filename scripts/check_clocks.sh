#!/bin/sh
database=$1
spef=$2
out=$3
if [ -z "$database" ] || [ -z "$spef" ] || [ -z "$out" ]; then
  echo "usage: check_clocks.sh DATABASE SPEF OUT"
  exit 2
fi
mkdir -p "$out"
status=0
for corner in slow fast; do
  if ! DATABASE="$database" SPEF="$spef" CORNER=$corner REPORT="$out/clocks.$corner.txt" SDC="${SDC:-constraints/tgen_func.sdc}" \
      openroad -exit -no_init -threads "${THREADS:-2}" scripts/clock_tree.tcl > "$out/clocks.$corner.log" 2>&1; then
    status=1
  fi
  if [ ! -s "$out/clocks.$corner.txt" ]; then
    reason=$(grep -m 1 "^Error" "$out/clocks.$corner.log" || tail -1 "$out/clocks.$corner.log")
    echo "FAIL: no clock tree report at the $corner corner: $reason" > "$out/clocks.$corner.txt"
    status=1
  fi
done
cat "$out/clocks.slow.txt" "$out/clocks.fast.txt" | tee "$out/clocks.txt"
exit $status
