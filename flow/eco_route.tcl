source flow/eco_common.tcl
read_corners $eco/eco_2_place.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# DRT-1231 (a pin without access point) can stop the router on a net that the edit did not touch. A second
# detailed_route in the same session then started from the first one's state and ended with 1,059 violations that
# no pass removed, so each attempt runs in a session of its own (the Makefile runs up to three): an attempt that
# stops adds the pins it names to eco_3_route_pins.txt, and every attempt first removes the wires of the nets of the
# pins listed there and in eco/route_pins.txt, which holds the pins that earlier runs of this step stopped on.
set pins {}
foreach path [list eco/route_pins.txt $eco/eco_3_route_pins.txt] {
  if {[file exists $path]} {
    foreach line [read_names $path] {
      if {![string match "#*" $line]} {
        lappend pins $line
      }
    }
  }
}
set stripped 0
foreach pin [lsort -unique $pins] {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    error "eco_3_route: '$pin' is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_3_route: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_3_route: no net on $pin"
  }
  set net [$iterm getNet]
  puts "eco_3_route: $pin on [$net getName] loses its wires"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco_3_route: [llength [lsort -unique $pins]] listed pins, $stripped nets stripped"

# the patch step routed the changed nets globally, incrementally from the frozen guides. The detailed router keeps
# the wires of the other nets only in its first three passes, and later passes rip up any net with guides near a
# violation: on the release 1.1 ECO, 604 frozen nets that the patch had not stripped came out with other wires. Nets
# whose guides stay more than 1 um away from the new routes and cells therefore lose their guides here, after the
# listed pins' nets lost their wires, and keep their wires
keep_frozen_wires 1.0

set drc_report $eco/reports/eco_3_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
  puts "eco_3_route: detailed_route stopped: $message"
  set found [eco_route_stop_pins eco_3_route]
  if {[llength $found]} {
    set file [open $eco/eco_3_route_pins.txt a]
    foreach pin $found {
      puts $file $pin
    }
    close $file
    puts "eco_3_route: retry with [join $found { }]"
  }
  exit 3
}
write_eco_checkpoint eco_3_route
