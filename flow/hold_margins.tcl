source flow/scan_reorder.tcl

proc constraint_hold_uncertainty {} {
  set file [open constraints/tgen_func.sdc]
  set text [read $file]
  close $file
  set values [lsort -unique [lmap {line value} [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) } $text] {set value}]]
  if {[llength $values] != 1} {
    error "hold margins: expected one hold uncertainty in constraints/tgen_func.sdc, found '$values'"
  }
  return [lindex $values 0]
}

# macro clock pins; flops that capture from an input port; flops whose SI comes from the scan input or from a flop
# below another clock gate
proc hold_class_pins {} {
  set macro {}
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    lappend macro [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  }

  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk|ring_clk|scan_en|scan_in\[.*\])$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port {}
  foreach path [find_timing_paths -path_delay min -corner fast -from $inputs -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match SDF* [get_property $cell ref_name]]} {
      set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      dict set port [get_full_name $clock] $clock
    }
  }

  set crossing {}
  for {set index 0} {$index < 8} {incr index} {
    set previous ""
    foreach flop [scan_chain $index] {
      if {$previous eq "" || [branch_of $previous] ne [branch_of $flop]} {
        set clock [get_pins "[$flop getName]/CLK"]
        dict set crossing [get_full_name $clock] $clock
      }
      set previous $flop
    }
  }
  return [list $macro $port $crossing]
}

# the routed hold slack of some classes falls further below its estimate than that of others, so the repair's own
# margin serves the common class, and the capturing clock pins of the other classes carry the difference as hold
# uncertainty while the repair runs; a pin's uncertainty replaces the clock's, so it is set to the constraints' hold
# uncertainty plus that difference
proc set_hold_class_margins {base port crossing macro} {
  set uncertainty [constraint_hold_uncertainty]
  lassign [hold_class_pins] macro_pins port_pins crossing_pins
  set extra {}
  dict for {name pin} $port_pins {
    dict set extra $name [list $pin [expr {$port - $base}]]
  }
  dict for {name pin} $crossing_pins {
    if {![dict exists $extra $name] || [lindex [dict get $extra $name] 1] < $crossing - $base} {
      dict set extra $name [list $pin [expr {$crossing - $base}]]
    }
  }
  set ::hold_margin_pins $macro_pins
  set_clock_uncertainty -hold [expr {$uncertainty + $macro - $base}] $macro_pins
  dict for {name entry} $extra {
    lassign $entry pin value
    lappend ::hold_margin_pins $pin
    set_clock_uncertainty -hold [expr {$uncertainty + $value}] $pin
  }
  puts [format "hold margins: %.1f ps, %.1f ps at %d port registers, %.1f ps at %d flops after a gate branch crossing, %.1f ps at %d macros" \
    $base $port [dict size $port_pins] $crossing [dict size $crossing_pins] $macro [llength $macro_pins]]
}

proc unset_hold_class_margins {} {
  unset_clock_uncertainty -hold $::hold_margin_pins
}
