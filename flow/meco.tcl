source flow/meco_common.tcl
read_corners $meco_start
set block [ord::get_db_block]

# the start's extracted parasitics; a trial run on an unrouted database (MECO_ESTIMATE=1) takes placement estimates
set estimated [expr {[info exists ::env(MECO_ESTIMATE)] && $::env(MECO_ESTIMATE)}]
if {$estimated} {
  set parasitics "placement estimates"
  estimate_parasitics -placement
} elseif {[file exists $meco_start_spef]} {
  set parasitics $meco_start_spef
  read_spef -corner slow $meco_start_spef
  read_spef -corner fast $meco_start_spef
} else {
  error "meco_1_edit: no parasitics $meco_start_spef beside the start database"
}

# netlist tracing
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_name $inst]]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "meco_1_edit: no net on [plain_name [$inst getName]]/$pin"
  }
  return [$iterm getNet]
}

# the net that a chain of buffers repeats
proc root_net {net} {
  while {[set iterm [driver $net]] ne "NULL" && [is_buffer [$iterm getInst]]} {
    set net [pin_net [$iterm getInst] A]
  }
  return $net
}

# the gate behind a net and its buffers
proc logic_driver {net} {
  set iterm [driver [root_net $net]]
  if {$iterm eq "NULL"} {
    error "meco_1_edit: net [$net getName] has no driver"
  }
  return [$iterm getInst]
}

# registers in a net's fan-in cone, by name
proc support {net} {
  set registers [dict create]
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [plain_name [$inst getName]] 1
    } elseif {[dict size $seen] > 2000} {
      error "meco_1_edit: the cone of [$net getName] does not end in registers"
    } else {
      foreach input [input_iterms $inst] {
        lappend todo [$input getNet]
      }
    }
  }
  return [dict keys $registers]
}

# a register found by its name as synthesis wrote it (NAME or NAME$cell)
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [plain_name [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "meco_1_edit: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance_um {a b} {
  return [ord::dbu_to_microns [expr {round(hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]]
}

set core_reset [$block findNet core_reset]
if {$core_reset eq "NULL"} {
  error "meco_1_edit: no net core_reset"
}
proc is_reset {net} {
  return [expr {[root_net $net] eq $::core_reset}]
}

# the enable register's next state is reset | (write ? data[0] : enable); its AND-OR gate gives the write's terms
set enable_register [find_register u_config.cfg_enable]
set enable_register_name [plain_name [$enable_register getName]]
set enable_gate [logic_driver [pin_net $enable_register D]]
set reset_config ""
set enable_terms {}
foreach iterm [input_iterms $enable_gate] {
  if {[is_reset [$iterm getNet]]} {
    set reset_config [$iterm getNet]
  } else {
    lappend enable_terms [$iterm getNet]
  }
}
if {$reset_config eq "" || [llength $enable_terms] != 2} {
  error "meco_1_edit: the gate [plain_name [$enable_gate getName]] before $enable_register_name takes no reset and two terms"
}

# the term that holds the enable: write | enable, an AND-OR gate whose OR input repeats the register
set hold_term ""
set write_term ""
foreach net $enable_terms {
  if {$enable_register_name in [support $net]} {
    set hold_term $net
  } else {
    set write_term $net
  }
}
if {$hold_term eq "" || $write_term eq ""} {
  error "meco_1_edit: no term of [plain_name [$enable_gate getName]] repeats $enable_register_name"
}
set write_gate [logic_driver $hold_term]
if {![string match AO21* [master_name $write_gate]] ||
    [support [pin_net $write_gate B]] ne [list $enable_register_name]} {
  error "meco_1_edit: [plain_name [$write_gate getName]] is not write AND-OR $enable_register_name"
}
set write_a [pin_net $write_gate A1]
set write_b [pin_net $write_gate A2]

# the other term is data[0] | !write, an OR whose address inputs give the CONTROL decode
set decode_gate [logic_driver $write_term]
if {![string match OR* [master_name $decode_gate]]} {
  error "meco_1_edit: [plain_name [$decode_gate getName]] before $enable_register_name is not an OR"
}
set address_terms {}
set other_terms {}
foreach iterm [input_iterms $decode_gate] {
  set registers [support [$iterm getNet]]
  if {[llength $registers] && [llength [lsearch -all -inline -not -glob $registers u_config.access_address*]] == 0} {
    lappend address_terms [$iterm getNet]
  } else {
    lappend other_terms [lsort $registers]
  }
}
if {[llength $address_terms] != 2 || [lsort -dictionary $other_terms] ne
    [lsort -dictionary [list [list [plain_name [[find_register u_config.access_data\[0\]] getName]]] \
      [lsort [list [plain_name [[find_register u_config.access_pending] getName]] \
        [plain_name [[find_register u_config.access_write] getName]]]]]]} {
  error "meco_1_edit: [plain_name [$decode_gate getName]] is not data\[0\] | !(CONTROL & pending & write):\
    [llength $address_terms] address terms, others $other_terms"
}
lassign $address_terms address_a address_b

set pending_register [find_register u_config.access_pending]
set pending_n [pin_net $pending_register QN]
set data_register [find_register u_config.access_data\[1\]]
set data_n [pin_net $data_register QN]
set read_register [find_register u_config.ring_read_data\[1\]]
set read_data_old [pin_net $read_register D]

# window bits: every gate input in their cones that the core reset drives, and only window bits behind those gates
set window_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_grant_issue\.window\[\d+\](\$|$)} [plain_name [$inst getName]]] && [is_register $inst]} {
    lappend window_registers $inst
  }
}
if {![llength $window_registers]} {
  error "meco_1_edit: no window register in u_grant_issue"
}
set window_d [dict create]
foreach inst $window_registers {
  dict set window_d [[$inst findITerm D] getId] 1
}
set reset_pins {}
set cone_gates [dict create]
foreach inst $window_registers {
  set todo [list [pin_net $inst D] 0]
  set found 0
  while {[llength $todo]} {
    set todo [lassign $todo net depth]
    set gate [logic_driver $net]
    if {[is_register $gate] || $depth > 4} {
      continue
    }
    dict set cone_gates [$gate getName] $gate
    foreach iterm [input_iterms $gate] {
      if {[is_reset [$iterm getNet]]} {
        lappend reset_pins $iterm
        set found 1
      } else {
        lappend todo [$iterm getNet] [expr {$depth + 1}]
      }
    }
  }
  if {!$found} {
    error "meco_1_edit: no core reset in the cone of [plain_name [$inst getName]]"
  }
}
set reset_pins [lsort -unique $reset_pins]
set reset_gates {}
foreach iterm $reset_pins {
  lappend reset_gates [$iterm getInst]
}
set reset_gates [lsort -unique $reset_gates]
set todo $reset_gates
set seen [dict create]
while {[llength $todo]} {
  set todo [lassign $todo gate]
  if {[dict exists $seen [$gate getName]]} {
    continue
  }
  dict set seen [$gate getName] 1
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal] || [dict exists $window_d [$load getId]]} {
        continue
      }
      set next [$load getInst]
      if {![dict exists $cone_gates [$next getName]]} {
        error "meco_1_edit: the window's reset gate [plain_name [$gate getName]] also feeds\
          [plain_name [$next getName]]/[[$load getMTerm] getName]"
      }
      lappend todo $next
    }
  }
}
set reset_counts [dict create]
foreach iterm $reset_pins {
  dict incr reset_counts [[$iterm getNet] getName]
}
set reset_window [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_counts] 0]]

set traced [list \
  "CONTROL write terms: [$write_a getName] and [$write_b getName] (AND inputs of [plain_name [$write_gate getName]])" \
  "CONTROL decode terms: [$address_a getName] and [$address_b getName] (inputs of [plain_name [$decode_gate getName]])" \
  "core reset at u_config: [$reset_config getName]; at the window: [$reset_window getName]" \
  "access_pending inverted: [$pending_n getName]; access_data\[1\] inverted: [$data_n getName]" \
  "ring read data bit 1 next state: [$read_data_old getName] at [plain_name [$read_register getName]]" \
  "window registers [llength $window_registers], reset pins [llength $reset_pins]:\
    [join [lmap iterm $reset_pins {string cat [plain_name [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}] {, }]"]
foreach line $traced {
  puts "meco_1_edit: $line"
}

# reserve: the worst SS delay of each spare gate's family where it drives one or two loads over 20 to 36 um of wire in
# the start database
proc net_span_um {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc stage_delay {family {most_loads 2}} {
  set worst 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match ${family}_ASAP7_75t_* [master_name $inst]]} {
      continue
    }
    set output [driver_of_inst $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set span [net_span_um [$output getNet]]
    if {$span < 20.0 || $span > 36.0 || [llength [[$output getNet] getITerms]] > $most_loads + 1} {
      continue
    }
    set name [$inst getName]
    foreach input [input_iterms $inst] {
      foreach edge [get_timing_edges -from [get_pins $name/[[$input getMTerm] getName]] \
                      -to [get_pins $name/[[$output getMTerm] getName]]] {
        foreach property {delay_max_rise delay_max_fall} {
          set worst [expr {max($worst, [get_property $edge $property])}]
        }
      }
    }
    if {[incr count] == 50} {
      break
    }
  }
  if {!$count} {
    error "meco_1_edit: no $family in the start database drives 20 to 36 um of wire"
  }
  return [list $worst $count]
}

proc driver_pin {net} {
  set iterm [driver $net]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set stage_cost [dict create]
# where a family never drives so few loads that far, any number of loads serves
foreach family {INVx1 NAND2x1 NOR2x1 AO22x1 OAI21x1} {
  set loads "one or two loads"
  if {[catch {stage_delay $family} result]} {
    set result [stage_delay $family 1000]
    set loads "any number of loads"
  }
  lassign $result delay count
  dict set stage_cost $family $delay
  puts [format "meco_1_edit: %s stage %.1f ps at SS (worst of %d driving %s over 20 to 36 um)" $family $delay \
    $count $loads]
}

proc reserve {families} {
  set sum 0.0
  foreach family $families {
    set sum [expr {$sum + [dict get $::stage_cost $family]}]
  }
  return $sum
}

# the paths that the change joins, before the edit: the slack through the pin where a spare gate joins, and the
# spare stages that the change puts on that path
set joined [list \
  "write terms to the hold register" "[$write_gate getName]/A1" {NAND2x1 INVx1 AO22x1 NOR2x1} \
  "write terms to the hold register" "[$write_gate getName]/A2" {NAND2x1 INVx1 AO22x1 NOR2x1} \
  "CONTROL decode to the read data" [driver_pin $address_a] {NOR2x1 NAND2x1 OAI21x1} \
  "CONTROL decode to the read data" [driver_pin $address_b] {NOR2x1 NAND2x1 OAI21x1} \
  "read data bit 1" "[$read_register getName]/D" {INVx1 OAI21x1} \
  "access_pending to the read data" "[$pending_register getName]/QN" {OAI21x1} \
  "access_data\[1\] to the hold register" "[$data_register getName]/QN" {AO22x1 NOR2x1}]
foreach iterm $reset_pins {
  lappend joined "core reset to the window" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {AO22x1}
}
set reserve_lines [list "path pin setup_slow_ps hold_fast_ps spare_stages reserve_ps setup_left_ps"]
foreach {path pin families} $joined {
  lassign [pin_slacks $pin] setup hold
  set need [reserve $families]
  set left [expr {$setup eq "none" ? "none" : [format %.1f [expr {$setup - $need}]]}]
  lappend reserve_lines [format "%s | %s | %s | %s | %s | %.1f | %s" $path [plain_name $pin] $setup $hold \
    [join $families +] $need $left]
  puts [format "meco_1_edit: reserve %s at %s: setup %s ps, hold %s ps, needs %.1f ps, left %s ps" $path \
    [plain_name $pin] $setup $hold $need $left]
}
write_lines $meco/reports/meco_1_reserve.txt [concat \
  [list "slack before the edit on $meco_start with $parasitics, functional mode, setup at SS and hold at FF" \
    "stage cost: the worst SS delay of the family driving one or two loads (or any number where none does) over 20 to 36 um of wire in the start database" \
    [join [lmap {family delay} $stage_cost {format "%s %.1f ps" $family $delay}] ", "] ""] $reserve_lines]

# spare cells by role, and the nearest free one of the given roles to a point
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster role]} {
    dict lappend spares $role $inst
  }
}
if {![dict size $spares]} {
  error "meco_1_edit: the start database holds no spare cells"
}
set taken [dict create]
proc take_spare {roles point} {
  set best ""
  set best_distance 0.0
  foreach role $roles {
    if {![dict exists $::spares $role]} {
      continue
    }
    foreach inst [dict get $::spares $role] {
      if {[dict exists $::taken [$inst getName]]} {
        continue
      }
      set distance [distance_um [centre $inst] $point]
      # the first role listed wins a tie within a cluster
      if {$best eq "" || $distance < $best_distance - 0.5} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "meco_1_edit: no free spare of roles $roles"
  }
  dict set ::taken [$best getName] 1
  return [list $best $best_distance]
}

# the logic that each group of spares joins
set anchors [dict create \
  hold [mean_point [list $enable_register $write_gate $data_register]] \
  read [mean_point [list $read_register]] \
  window [mean_point $reset_gates]]

# the change as spare gates: function, roles (LVT first), group, inputs, output net. Inputs name a traced net, a
# new net (meco_*), the flop's inverted output (hold_n) or the cluster's tie-high (high).
#   hold next state = !reset & (write ? data[1] : hold), written as NOR(reset, write ? !data[1] : !hold)
#   read data bit 1 = old next state | (pending & CONTROL & (write ? data[1] : hold)), without the reset, because
#   the response word keeps its value through a core reset
#   window clear = reset | hold
set plan {
  write_control_n {nand_l nand}         hold   {A write_a B write_b}                                  meco_write_control_n
  write_control   {inverter_l inverter} hold   {A meco_write_control_n}                               meco_write_control
  hold_next_n     {mux}                 hold   {A1 meco_write_control A2 data_n B1 meco_write_control_n B2 hold_n} meco_hold_next_n
  hold_next       {nor_l nor}           hold   {A reset_config B meco_hold_next_n}                    meco_hold_next
  hold            {inverter_l inverter} hold   {A hold_n}                                             meco_hold
  control         {nor_l nor}           read   {A address_a B address_b}                              meco_control
  hold_value      {inverter_l inverter} read   {A meco_hold_next_n}                                   meco_hold_value
  read_hold_n     {nand_l nand}         read   {A meco_control B meco_hold_value}                     meco_read_hold_n
  read_data_n     {inverter_l inverter} read   {A read_data_old}                                      meco_read_data_n
  read_data       {oai}                 read   {A1 pending_n A2 meco_read_hold_n B meco_read_data_n}  meco_read_data
  window_clear    {mux}                 window {A1 reset_window A2 high B1 meco_hold B2 high}         meco_window_clear
}

lassign [take_spare flop [dict get $anchors hold]] hold_register hold_distance
set hold_n [pin_net $hold_register QN]
set used [list [list hold_register [$hold_register getName] [master_name $hold_register] $hold_distance]]
set gates [dict create]
foreach {function roles group inputs output} $plan {
  lassign [take_spare $roles [dict get $anchors $group]] inst distance
  dict set gates $function $inst
  lappend used [list $function [$inst getName] [master_name $inst] $distance]
}

# rewiring: every net whose pins change is routed again
set changed [dict create]
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set protected [list]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend protected $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  foreach object $protected {
    $object setDoNotTouch 1
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

set nets [dict create write_a $write_a write_b $write_b data_n $data_n hold_n $hold_n reset_config $reset_config \
  address_a $address_a address_b $address_b read_data_old $read_data_old pending_n $pending_n \
  reset_window $reset_window]
foreach {function roles group inputs output} $plan {
  if {[$block findNet $output] ne "NULL"} {
    error "meco_1_edit: net $output exists already"
  }
  dict set nets $output [odb::dbNet_create $block $output]
}
foreach {function roles group inputs output} $plan {
  set inst [dict get $gates $function]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  foreach {pin source} $inputs {
    if {$source eq "high"} {
      set net [$block findNet spare_${cluster}_high]
    } else {
      set net [dict get $nets $source]
    }
    if {$net eq "NULL"} {
      error "meco_1_edit: no net for $source at [$inst getName]/$pin"
    }
    rewire $inst $pin $net
  }
  rewire $inst Y [dict get $nets $output]
}
rewire $hold_register D [dict get $nets meco_hold_next]
rewire $read_register D [dict get $nets meco_read_data]
foreach iterm $reset_pins {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] [dict get $nets meco_window_clear]
}

# the changed nets lose their wires, and the incremental router routes them globally from the held guides
set rerouted {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $meco/reports/meco_1_congestion.rpt

write_lines $meco/meco_nets.txt $rerouted
write_lines $meco/reports/meco_1_mapping.txt [concat \
  [list "start $meco_start" {*}$traced "" "function spare master distance_um"] \
  [lmap entry $used {format "%s %s %s %.1f" {*}$entry}] \
  [list "" "changed nets [llength $rerouted]: [join $rerouted { }]"]]
foreach entry $used {
  puts [format "meco_1_edit: %s on %s (%s) %.1f um from its logic" {*}$entry]
}
puts "meco_1_edit: [llength $rerouted] nets changed"
write_db $meco/meco_1_edit.odb
