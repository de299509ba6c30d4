#!/bin/sh
# scripts/synth_fixed.sh must stop on a relative working folder, on missing sources, on a missing script, without
# FLOW_HOME, when yosys fails and when yosys writes no netlist; on a small design it must copy the netlist, the ABC
# constraints and the reports out, remove its working folder, and give the same netlist twice.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/src/rtl" "$work/empty"
cat > "$work/src/rtl/adder4.sv" << 'EOF'
module adder4 (input logic clk, input logic [3:0] a, b, output logic [3:0] y);
  always_ff @(posedge clk) y <= a + b;
endmodule
EOF
# a stand-in for flow/synth.tcl: same output folder and files, a generic mapping
cat > "$work/good.tcl" << 'EOF'
yosys -import
read_slang --threads 1 --top adder4 {*}[lsort [glob rtl/*.sv]]
synth -flatten -top adder4
file mkdir build/tgen/reports
set constr [open build/tgen/abc.constr w]
puts $constr "set_load 1"
close $constr
tee -o build/tgen/reports/synth_stat.txt stat
write_verilog -noattr build/tgen/1_synth.v
EOF
echo "yosys -import; this_is_not_a_command" > "$work/broken.tcl"
echo "yosys -import; read_slang --threads 1 --top adder4 rtl/adder4.sv" > "$work/silent.tcl"
status=0

expect_fail() {
  # expect_fail NAME TEXT ARGUMENTS...: the script must fail and print TEXT
  name=$1; text=$2; shift 2
  if "$@" > "$work/log" 2>&1; then
    echo "FAIL: synth_fixed accepted $name"; status=1
  elif grep -q "$text" "$work/log"; then
    echo "pass: synth_fixed stops on $name"
  else
    echo "FAIL: synth_fixed stopped on $name without saying '$text'"; tail -3 "$work/log"; status=1
  fi
}

expect_fail "a relative working folder" "must be an absolute path" \
  sh scripts/synth_fixed.sh relative/work "$work/src" "$work/out" "$work/good.tcl"
expect_fail "a source folder without rtl/*.sv" "no sources" \
  sh scripts/synth_fixed.sh "$work/w" "$work/empty" "$work/out" "$work/good.tcl"
expect_fail "a missing script" "is missing" \
  sh scripts/synth_fixed.sh "$work/w" "$work/src" "$work/out" "$work/none.tcl"
expect_fail "an unset FLOW_HOME" "FLOW_HOME is not set" \
  env -u FLOW_HOME sh scripts/synth_fixed.sh "$work/w" "$work/src" "$work/out" "$work/good.tcl"
expect_fail "a failing yosys" "yosys failed" \
  env FLOW_HOME=/nonexistent sh scripts/synth_fixed.sh "$work/w" "$work/src" "$work/out" "$work/broken.tcl"
expect_fail "a run that writes no netlist" "wrote no netlist" \
  env FLOW_HOME=/nonexistent sh scripts/synth_fixed.sh "$work/w" "$work/src" "$work/out" "$work/silent.tcl"

sums=""
for run in 1 2; do
  rm -rf "$work/out"
  if env FLOW_HOME=/nonexistent sh scripts/synth_fixed.sh "$work/w" "$work/src" "$work/out" "$work/good.tcl" \
       > "$work/log" 2>&1 &&
     [ -s "$work/out/1_synth.v" ] && [ -s "$work/out/abc.constr" ] && [ -s "$work/out/reports/synth_stat.txt" ] &&
     [ ! -e "$work/w" ]; then
    sums="$sums $(sha256sum "$work/out/1_synth.v" | cut -d' ' -f1)"
  else
    echo "FAIL: synth_fixed run $run on a small design did not write its outputs or left its folder"
    tail -3 "$work/log"; status=1
  fi
done
set -- $sums
if [ $# -eq 2 ] && [ "$1" = "$2" ]; then
  echo "pass: synth_fixed writes the small design's outputs, removes its folder and repeats its netlist"
elif [ $# -eq 2 ]; then
  echo "FAIL: synth_fixed gave two netlists for one small design"; status=1
fi
exit $status
