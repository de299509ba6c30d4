source flow/common.tcl

# fast corner libraries; the macros' typical view serves both corners, with the SDC's derates
set fast_libs {}
foreach vt $flavours {
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend fast_libs $lib_dir/$master.lib
}

# stages from the clock tree on time setup at SS and hold at FF in one session
proc read_corners {checkpoint {clock_tree_built 1}} {
  set ::clock_tree_built $clock_tree_built
  read_db $checkpoint
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_sdc $::flow_sdc
  set_wire_layers
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# the platform estimates clock wires at 51 ohm/um, but the tree runs on M5 with 19
proc set_wire_layers {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# register clock pins by clock, with their latency at each corner (midway between the rising edge's early and late
# arrival)
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach corner {slow fast} {
      set times {}
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock] &&
              $path_corner eq $corner} {
            lappend times [expr {[$path arrival] * 1e12}]
          }
        }
        $paths finish
      }
      if {[llength $times]} {
        set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        dict set sinks $clock $corner [get_full_name $pin] $latency
      }
    }
  }
  return $sinks
}

# registers that take a port's data or drive a port
proc port_registers {ports} {
  set names {}
  set inputs [get_ports $ports -filter "direction == input"]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  set outputs [get_ports $ports -filter "direction == output"]
  foreach path_end [find_timing_paths -to $outputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  return [lsort -unique $names]
}

# insertion delay and skew by clock and corner, over all registers and over the port registers
proc report_clock_tree {stage} {
  sta::worst_slack_cmd max
  set sinks [clock_sinks]
  set port_groups [dict create clk {pe_* trace_*} ring_clk {ring_in_* ring_out_*}]
  set file [open $::out/reports/$stage.clock.rpt w]
  dict for {clock corners} $sinks {
    set port_insts [port_registers [dict get $port_groups $clock]]
    dict for {corner pins} $corners {
      set values [dict values $pins]
      set mean [expr {[tcl::mathop::+ 0 {*}$values] / [llength $values]}]
      set deviation 0.0
      set worst ""
      dict for {pin latency} $pins {
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {$inst in $port_insts && abs($latency - $mean) > $deviation} {
          set deviation [expr {abs($latency - $mean)}]
          set worst $inst
        }
      }
      set line [format "%s %s sinks %d insertion min %.1f mean %.1f max %.1f skew %.1f port registers %d worst %.1f from mean (%s)" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $port_insts] \
        $deviation $worst]
      puts $file $line
      puts "$stage $line"
    }
  }
  close $file
}
