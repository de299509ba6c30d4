set database $::env(DATABASE)
set report $::env(REPORT)
set limit_pct 28.0
if {![file exists $database]} {
  error "slvt check: no database $database"
}
read_db $database
set block [ord::get_db_block]

# fillers and taps hold no transistor, so they take no share of the leakage budget and are left out of both
# counts, while decaps, ties and every logic, clock and repair cell count
set cells 0
set slvt 0
set macros 0
set physical 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || ($type eq "CORE_SPACER" && ![string match DECAP* $name])} {
    incr physical
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    error "slvt check: [$inst getName] has master $name of no ASAP7 flavour"
  }
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  error "slvt check: no standard cell in $database"
}

set share [expr {100.0 * $slvt / $cells}]
set lines [list "database $database" \
  "standard cells $cells (macros $macros and fillers or taps $physical left out)"]
foreach flavour {L R SL SRAM} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  lappend lines [format "flavour %s %d cells %.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
if {$share <= $limit_pct} {
  lappend lines [format "pass: slvt %d of %d cells, %.2f%% (at most %.1f%%)" $slvt $cells $share $limit_pct]
} else {
  lappend lines [format "FAIL: slvt %d of %d cells, %.2f%% (at most %.1f%%)" $slvt $cells $share $limit_pct]
}
file mkdir [file dirname $report]
set file [open $report w]
foreach line $lines {
  puts $file $line
  puts $line
}
close $file
if {$share > $limit_pct} {
  error "slvt check: share over the limit"
}
