set database $::env(DATABASE)
set spef $::env(SPEF)
set corner $::env(CORNER)
set report $::env(REPORT)
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "clock tree check: no file $file"
  }
}
if {$corner ni {slow fast}} {
  error "clock tree check: corner $corner is neither slow nor fast"
}

# the spread of a clock's arrivals at its registers may be at most a tenth of its period at each corner
# sign-off holds the port registers within 5% of the period of the mean, the insertion delay that the timing model
# gives the chip, and only a tree that spreads no wider than twice that window can keep every register inside it,
# so that an ECO which makes any register a port register keeps the port budget
set skew_share 0.10

# one corner in this session, because with both loaded the fast corner takes slow clock latencies
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
read_db $database
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach master [lsort -unique $macro_masters] {
  read_liberty $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tgen_func.sdc"}]
set_propagated_clock [all_clocks]
read_spef $spef
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  error "clock tree check: the functional SDC did not load the mean arrival procedures"
}

set failures {}
set lines [list "corner $corner, database $database, parasitics $spef"]

# every net of the clock trees must carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  dict set unannotated [string trim $line] 1
}
set block [ord::get_db_block]
set tree_nets {}
set queue {}
foreach port {clk ring_clk} {
  lappend queue [[$block findBTerm $port] getNet] $port
}
set bare_clock_nets {}
set unloaded {}
while {[llength $queue]} {
  set queue [lassign $queue net driver]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] 1
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unloaded $driver
  } elseif {[dict exists $unannotated $driver]} {
    lappend bare_clock_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [string match SDF* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [$inst getName]/[[$output getMTerm] getName]
      }
    }
  }
}

# arrival of each register's and macro's active clock edge, midway between early and late, as sign-off takes it
sta::worst_slack_cmd max
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set inst [get_full_name [$pin instance]]
  set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock corners} $found {
    dict for {corner_name seconds} $corners {
      dict set arrivals $clock $kind $inst [expr {$seconds * 1e12}]
    }
  }
}

# registers that take a port's data or drive a port, by clock
proc port_registers {patterns} {
  set names {}
  set inputs [get_ports $patterns -filter "direction == input"]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  set outputs [get_ports $patterns -filter "direction == output"]
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint] {
    lappend names [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  return [lsort -unique $names]
}
set port_groups {clk {pe_* trace_*} ring_clk {ring_in_* ring_out_*}}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock registers]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set registers [dict get $arrivals $clock registers]
  lassign [spread [dict values $registers]] low mean high
  set all_values [dict values $registers]
  lappend lines [format "%s registers %d: insertion min %.1f mean %.1f max %.1f ps" \
    $clock [dict size $registers] $low $mean $high]

  if {$clock eq "clk"} {
    if {![dict exists $arrivals $clock macros]} {
      lappend failures "$clock reaches no macro"
    } else {
      set macros [dict get $arrivals $clock macros]
      lassign [spread [dict values $macros]] macro_low macro_mean macro_high
      set worst_macro ""
      set macro_offset -1.0
      dict for {inst latency} $macros {
        if {abs($latency - $mean) > $macro_offset} {
          set macro_offset [expr {abs($latency - $mean)}]
          set worst_macro $inst
        }
      }
      lappend lines [format "%s macros %d: insertion min %.1f mean %.1f max %.1f ps, worst %.1f ps from the register mean (%s)" \
        $clock [dict size $macros] $macro_low $macro_mean $macro_high $macro_offset $worst_macro]
      if {[dict size $macros] != $macro_count} {
        lappend failures "$clock reaches [dict size $macros] of $macro_count macros"
      }
      set all_values [concat $all_values [dict values $macros]]
    }
  }

  set port_insts [port_registers [dict get $port_groups $clock]]
  set worst_port ""
  set port_offset -1.0
  set port_count 0
  dict for {inst latency} $registers {
    if {$inst in $port_insts} {
      incr port_count
      if {abs($latency - $mean) > $port_offset} {
        set port_offset [expr {abs($latency - $mean)}]
        set worst_port $inst
      }
    }
  }
  if {$port_count == 0} {
    lappend failures "$clock has no port register"
  } else {
    lappend lines [format "%s port registers %d: worst %.1f ps from the register mean (%s)" \
      $clock $port_count $port_offset $worst_port]
  }

  lassign [spread $all_values] all_low all_mean all_high
  if {[llength $all_values] > [dict size $registers]} {
    lappend lines [format "%s skew over registers and macros %.1f ps" $clock [expr {$all_high - $all_low}]]
  }
  set skew [expr {$high - $low}]
  set limit [expr {$skew_share * [[sta::find_clock $clock] period] * 1e12}]
  set line [format "%s register skew %.1f ps (at most %.1f ps)" $clock $skew $limit]
  if {$skew <= $limit} {
    lappend lines "pass: $line"
  } else {
    lappend failures $line
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register or macro clock pins have no clock arrival, [lindex $unclocked 0] first"
}
if {[llength $unloaded]} {
  lappend lines "[llength $unloaded] clock tree cells drive nothing: [lsort $unloaded]"
}
if {[llength $bare_clock_nets]} {
  lappend failures "[llength $bare_clock_nets] clock nets have no parasitics, [lindex $bare_clock_nets 0] first"
}
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
file mkdir [file dirname $report]
set file [open $report w]
foreach line $lines {
  puts $file $line
  puts $line
}
close $file
if {[llength $failures]} {
  error "clock tree check: [llength $failures] failures"
}
