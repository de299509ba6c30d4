source flow/eco_common.tcl
read_corners $eco/eco_2_place.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# DRT-1231 (a pin without access point) can stop the router on a net that the edit did not touch. A second
# detailed_route in the same session then started from the first one's state and ended with 1,059 violations that
# no pass removed, so each attempt runs in a session of its own (the Makefile runs up to three): an attempt that
# stops adds the pins it names to eco_3_route_pins.txt, and every attempt first removes the wires of the nets of the
# pins listed there and in eco/route_pins.txt, which holds the pins that earlier runs of this step stopped on.
set stripped 0
set listed [listed_pin_nets eco_3_route [list eco/route_pins.txt $eco/eco_3_route_pins.txt]]
foreach {pin net} $listed {
  puts "eco_3_route: $pin on [$net getName] loses its wires"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco_3_route: [expr {[llength $listed] / 2}] listed pins, $stripped nets stripped"

# the patch step routed the changed nets globally, incrementally from the frozen guides. The detailed router keeps
# the wires of the other nets only in its first three passes, and later passes rip up any net with guides near a
# violation: on the release 1.1 ECO, 604 frozen nets that the patch had not stripped came out with other wires. Nets
# whose guides stay more than 1 um away from the new routes and cells therefore lose their guides here, after the
# listed pins' nets lost their wires, and keep their wires
keep_frozen_wires 1.0

# the clock tree's nets outside that area are held too, without their non-default rule for the route
# (release_held_rules in flow/eco_common.tcl): held with the rule on, on the release 1.2 frozen database, 69 of them
# ended under spacing violations against the rails and the clock gates that no pass repaired. The route stops after
# its seventh pass (iterations 0 to 6); what is left goes to the fix pass (flow/eco_route_fix.tcl), which routes
# again only the nets around the violations, held ones included
set drc_report $eco/reports/eco_3_route_drc.rpt
file delete $eco/eco_3_route_open.odb
set released [release_held_rules eco_3_route]
eco_route_or_stop eco_3_route $drc_report 6 $eco/eco_3_route_pins.txt
restore_held_rules $released
set violations [llength [read_drc_report $drc_report]]
if {$violations} {
  puts "eco_3_route: $violations violations left for the fix pass"
  write_eco_checkpoint eco_3_route_open
  exit 4
}
write_eco_checkpoint eco_3_route
