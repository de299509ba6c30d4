#!/bin/sh
# Runs the synthesis script in a fixed working folder under a fixed process environment, so that it repeats.
#
# With the installed yosys, the netlist depends on the layout of the process's heap: which of two equal nets keeps
# its name follows the order of objects in memory, and ABC maps the differently ordered network differently. That
# layout follows the front end's parser threads, the address randomization, the environment and the length and
# text of the working folder's path (runs/synthesis-repeatability.rst, section A repeatable synthesis). Here the
# front end parses in one thread (read_slang --threads 1 in flow/synth.tcl), and this script fixes the rest: the
# sources and the script are copied into WORKDIR, a fixed path, and yosys runs there with an empty environment
# except for PATH, FLOW_HOME, HOME and one worker thread, and without address randomization. WORKDIR is locked for
# the run, so two builds on one machine take turns. The netlist, the ABC constraints and the reports are copied to
# OUTDIR, the folder that flow/synth.tcl names as its output (build/tgen relative to SRCDIR).
#
# Usage: synth_fixed.sh WORKDIR SRCDIR OUTDIR SCRIPT [DELAY_PS]
#   WORKDIR   fixed absolute path of the working folder; it is emptied, used and removed
#   SRCDIR    folder holding rtl/*.sv
#   OUTDIR    folder that receives 1_synth.v, abc.constr and reports/
#   SCRIPT    the synthesis script (flow/synth.tcl)
#   DELAY_PS  the delay target of ABC for another clock period; without it the script runs as committed

if [ $# -ne 4 ] && [ $# -ne 5 ]; then
  echo "synth_fixed: usage: synth_fixed.sh WORKDIR SRCDIR OUTDIR SCRIPT [DELAY_PS]"
  exit 2
fi
work=$1
src=$2
out=$3
script=$4
delay=$5

case "$work" in
  /*) ;;
  *) echo "synth_fixed: WORKDIR must be an absolute path, not '$work'"; exit 2 ;;
esac
if [ -z "$FLOW_HOME" ]; then
  echo "synth_fixed: FLOW_HOME is not set"
  exit 1
fi
if ! ls "$src"/rtl/*.sv > /dev/null 2>&1; then
  echo "synth_fixed: no sources in $src/rtl"
  exit 1
fi
if [ ! -f "$script" ]; then
  echo "synth_fixed: synthesis script $script is missing"
  exit 1
fi
for tool in flock setarch yosys; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "synth_fixed: $tool is not installed"
    exit 1
  fi
done

exec 9> "$work.lock" || { echo "synth_fixed: cannot open the lock $work.lock"; exit 1; }
flock 9 || { echo "synth_fixed: cannot lock $work.lock"; exit 1; }

rm -rf "$work"
mkdir -p "$work/flow" "$work/build/tgen" || exit 1
cp -r "$src/rtl" "$work/rtl" || exit 1
cp "$script" "$work/flow/synth.tcl" || exit 1

# the delay target is written into the copy rather than passed in the environment or read from a file, because
# either would change the heap's layout and the netlists of the 850 MHz levels with it
if [ -n "$delay" ]; then
  case "$delay" in
    *[!0-9]*) echo "synth_fixed: DELAY_PS must be a number of picoseconds, not '$delay'"; exit 2 ;;
  esac
  if [ "$(grep -c '^abc -D [0-9]* ' "$script")" != 1 ]; then
    echo "synth_fixed: $script has no single 'abc -D' line for the delay target"
    exit 1
  fi
  sed -i "s/^abc -D [0-9]* /abc -D $delay /" "$work/flow/synth.tcl" || exit 1
fi

status=0
(cd "$work" && env -i PATH=/usr/local/bin:/usr/bin:/bin FLOW_HOME="$FLOW_HOME" HOME=/tmp YOSYS_MAX_THREADS=1 \
  setarch "$(uname -m)" -R yosys -c flow/synth.tcl) || status=$?
if [ $status -ne 0 ]; then
  echo "synth_fixed: yosys failed with status $status in $work"
  exit 1
fi
if [ ! -s "$work/build/tgen/1_synth.v" ]; then
  echo "synth_fixed: yosys wrote no netlist in $work"
  exit 1
fi

mkdir -p "$out/reports" || exit 1
cp "$work/build/tgen/1_synth.v" "$work/build/tgen/abc.constr" "$out/" || exit 1
cp "$work"/build/tgen/reports/* "$out/reports/" || exit 1
rm -rf "$work"
