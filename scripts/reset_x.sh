#!/bin/sh
rtl=${1:-rtl}
out=${2:-build/checks/reset_x}
mkdir -p "$out"
report="$out/reset_x.txt"
sources="$rtl/tgen_pkg.sv $(ls "$rtl"/*.sv | grep -v '/tgen_pkg.sv$')"

# four-state simulation from reset
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $sources tb/macros/*.sv tb/cells/*.sv \
    scripts/reset_x_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log"
  echo "FAIL: Icarus could not build the RTL of $rtl" | tee "$report"
  exit 1
fi
if ! timeout 1800 vvp -n "$out/reset_x.vvp" > "$out/simulate.log" 2>&1; then
  tail -5 "$out/simulate.log"
  echo "FAIL: the simulation of $rtl stopped" | tee "$report"
  exit 1
fi

# control outputs known in every cycle, data buses known while their valid is high
awk -v rtl="$rtl" '
  /^reset_x cycles/ { cycles = $0; sub(/^reset_x /, "", cycles) }
  /^reset_x output/ {
    name = $3; checked = $5; unknown = $7; first = $9
    seen[name] = 1
    data = (name ~ /_data$/)
    if (data && checked == 0) {
      lines[++count] = name ": its valid was never high"
    } else {
      lines[++count] = sprintf("%s: %d cycles checked, %d unknown%s", name, checked, unknown,
        unknown ? sprintf(" from cycle %d after the release", first) : "")
    }
    if (unknown > 0) failures[++failed] = name " is unknown after the reset"
    if (!data && checked == 0) failures[++failed] = name " was never checked"
  }
  END {
    print "rtl " rtl ", reset held for 80 ns with both clocks running, then " cycles
    for (i = 1; i <= count; i++) print lines[i]
    split("pe_rx_ready pe_tx_valid trace_open_ready trace_done_valid scan_out ring_out_valid", controls, " ")
    for (i in controls) if (!(controls[i] in seen)) failures[++failed] = controls[i] " has no result"
    for (i = 1; i <= failed; i++) print "FAIL: " failures[i]
    if (!failed) print "pass: no control output unknown after the reset, no data bus unknown while valid"
    exit failed > 0
  }' "$out/simulate.log" | tee "$report"
grep -q "^pass:" "$report" && ! grep -q "^FAIL" "$report"
