foreach name {FALL_DB FALL_PARASITICS FALL_OUT FALL_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup fall: $name is not set"
  }
}
set database $::env(FALL_DB)
set parasitics $::env(FALL_PARASITICS)
set patch $::env(FALL_PATCH)
foreach file [list $database $patch/eco_added.txt $patch/eco_nets.txt $patch/reports/eco_2_repaired.txt] {
  if {![file readable $file]} {
    error "setup fall: cannot read $file"
  }
}
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  error "setup fall: FALL_PARASITICS is neither placement nor a readable SPEF: $parasitics"
}

source flow/eco_common.tcl
read_corners $database
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
}
set_case_analysis 0 [get_ports scan_en]

# cells the patch step added or repair resized, and nets whose pins it changed
set patch_cells [dict create]
foreach name [concat [read_names $patch/eco_added.txt] [read_names $patch/reports/eco_2_repaired.txt]] {
  dict set patch_cells $name 1
}
set patch_nets [dict create]
foreach name [read_names $patch/eco_nets.txt] {
  dict set patch_nets $name 1
}

# a path is the patch's when it passes a patch cell or a changed net, or ends at a patch cell; the launching clock
# pin is left out, since new flops joined leaf clock nets of frozen flops
proc path_class {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[dict exists $::patch_cells [get_full_name [get_cells -of_objects $pin]]]} {
      return patch
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::patch_nets [get_full_name $net]]} {
      return patch
    }
  }
  return frozen
}

# every endpoint within 150 ps at SS: pin, slack, class of its worst path, startpoint
set file [open $::env(FALL_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 150 -group_path_count 100000 \
                -endpoint_path_count 1] {
  puts $file [format "%s %.1f %s %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [path_class $path] [get_full_name [get_property $path startpoint]]]
  incr count
}
close $file
puts "setup fall: $count endpoints within 150 ps, worst [format %.1f [sta::worst_slack -max -corner slow]] ps"

# swapped cells of the routed repair (its log): patch cell or not, the endpoint and class of the worst path through
# the cell's output, and whether a net of the cell lost its wires in the patch step or moved in the route
if {[info exists ::env(FALL_SWAPS)] && $::env(FALL_SWAPS) ne ""} {
  set stripped [dict create]
  foreach name [read_names $patch/eco_rerouted.txt] {
    dict set stripped $name 1
  }
  set moved [dict create]
  foreach name [read_names $::env(FALL_MOVED)] {
    dict set moved $name 1
  }
  set log [open $::env(FALL_SWAPS)]
  set swaps [regexp -all -inline -line {^eco_4_repair: (\S+) (\S+) to (\S+)$} [read $log]]
  close $log
  set file [open $::env(FALL_OUT).swaps w]
  foreach {- name from to} $swaps {
    set cell [get_cells [string map {\\ {}} $name]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay max -corner slow -through $output] 0]
    set nets {}
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    set stripped_count 0
    set moved_count 0
    foreach net [lsort -unique $nets] {
      if {[dict exists $stripped $net]} {
        incr stripped_count
      } elseif {[dict exists $moved $net]} {
        incr moved_count
      }
    }
    puts $file [format "%s %s %s patch_cell %d endpoint %s slack %.1f class %s nets %d stripped %d moved %d" \
      [get_full_name $cell] $from $to [dict exists $patch_cells [get_full_name $cell]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_class $path] \
      [llength [lsort -unique $nets]] $stripped_count $moved_count]
  }
  close $file
}
