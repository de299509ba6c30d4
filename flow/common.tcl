set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# tgen at 850 MHz, or tgen_fast at 1 GHz in the same outline, each with its own build folder and constraints
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tgen"}]
if {$level ni {tgen tgen_fast}} {
  error "LEVEL must be tgen or tgen_fast, not '$level'"
}
set out build/$level
set flow_sdc constraints/${level}_flow.sdc
file mkdir $out/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
suppress_message STA 1212

set flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# cells that repair must not pick: the kit's thinnest cells crowd the pins, flops and gates come from scan and the
# wrappers, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# slow corner libraries; the macros have only a typical view
set slow_libs {}
foreach vt $flavours {
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# stages after the clock tree pass clock_tree_built 1, so that the port budgets count from the mean clock
# arrival at the registers
proc read_design {checkpoint {clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_db $checkpoint
  read_slow_libs
  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
}

# cells added by a stage join the supplies before the checkpoint is written
proc write_checkpoint {name} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $::out/$name.odb
  write_verilog $::out/$name.v
}

# figures of a stage at the slow corner with the functional constraints (scan_en held at 0)
proc report_stage {stage} {
  set rpt $::out/reports/$stage
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $rpt.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $rpt.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv.rpt
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  unset_case_analysis [get_ports scan_en]

  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set figures [dict create stage $stage wns_ps $wns tns_ps $tns hold_ps $hold cells $cells \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
  if {$core_area > 0} {
    dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
  set file [open $rpt.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "$stage $key $value"
  }
  close $file
}
