proc ref {cell} {
  return [get_property $cell ref_name]
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [ref $cell]]
}

proc is_macro {cell} {
  return [string match fakeram* [ref $cell]]
}

proc pin_name {pin} {
  return [get_property $pin lib_pin_name]
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [list pin [lindex $drivers 0]]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# clock leaf and nearest clock gate above each register clock pin
proc clock_place {pin} {
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[info exists ::clock_place($key)]} {
    return $::clock_place($key)
  }
  lassign [driver_of $net] kind driver
  if {$kind ne "pin"} {
    set place [list port port]
  } else {
    set cell [get_cells -of_objects $driver]
    set leaf [get_full_name $cell]
    if {[string match ICG* [ref $cell]]} {
      set place [list $leaf $leaf]
    } else {
      set place [list $leaf [lindex [clock_place [input_pin $cell A]] 1]]
    }
  }
  set ::clock_place($key) $place
  return $place
}
