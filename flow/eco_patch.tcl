source flow/eco_common.tcl
read_corners $out/final.odb
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
eco_figures eco_0_before


set db [ord::get_db]
set block [ord::get_db_block]
set counter 0

# incremental global routing from the frozen guides: the router records the nets that the edits below change and
# routes only those again at the end of this session, with the frozen flow's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# pins of every net that an edit touches, as they were before it, so that nets whose pins end up as they were keep
# their wires
set touched [dict create]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc touch {net} {
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set name [$net getName]
  if {![dict exists $::touched $name]} {
    dict set ::touched $name [net_pins $net]
  }
}

# the database keeps the brackets of an escaped Verilog name behind a backslash
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc new_net {} {
  return [odb::dbNet_create $::block "eco_wire_[incr ::counter]"]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::freed $old
  }
  $iterm connect $net
}

set added {}
set removed {}
set freed {}

# a constant gets a tie cell of its own beside the pin it feeds
proc tie_net {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_[incr ::counter]"]
  lappend ::added [$tie getName]
  set net [new_net]
  [find_iterm $tie [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

proc resolve {reference} {
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set name [string range $reference [expr {$colon + 1}] end]
  switch $kind {
    new - net {
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "eco: no net $name"
      }
      return $net
    }
    q - newq {
      return [net_of [find_iterm [find_inst $name] QN]]
    }
    port {
      set term [$::block findBTerm $name]
      if {$term eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $term connect $net
      }
      # new logic reads an input port behind the port's buffer, as the frozen logic does, so that no port meets
      # logic without a buffer between
      if {[$term getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          return [net_of [find_iterm $load Y]]
        }
      }
      return $net
    }
    pin {
      set colon [string last : $name]
      set inst [find_inst [string range $name 0 [expr {$colon - 1}]]]
      return [net_of [find_iterm $inst [string range $name [expr {$colon + 1}] end]]]
    }
    const {
      return [tie_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

# the plan: new registers, new cells, connections, removed registers
set plan {}
set file [open $eco/eco_plan.txt]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend plan $line
  }
}
close $file

set new_registers {}
set cell_inputs {}
set clock_siblings [dict create]
foreach item $plan {
  switch [lindex $item 0] {
    register {
      lassign $item - name master siblings
      if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        error "eco: register $name of $master has no scan twin"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] [db_name $name]]
      lappend added [$flop getName]
      lappend new_registers [$flop getName]
      dict set clock_siblings [$flop getName] $siblings
      [find_iterm $flop QN] connect [new_net]
    }
    cell {
      lassign $item - name master outputs inputs
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
      }
      lappend added $name
      foreach {pin reference} $outputs {
        set net [odb::dbNet_create $block [string range $reference 4 end]]
        [find_iterm $inst $pin] connect $net
      }
      lappend cell_inputs $name $inputs
    }
    connect {
      lassign $item - name pin reference
      connect [find_iterm [find_inst $name] $pin] [resolve $reference]
    }
    clock {
      lassign $item - name siblings
      dict set clock_siblings [[find_inst $name] getName] $siblings
    }
    port {
      lassign $item - name reference
      set term [$block findBTerm $name]
      set net [$term getNet]
      touch $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          lappend freed [net_of $iterm]
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_port_[incr counter]"]
      lappend added [$buffer getName]
      [find_iterm $buffer Y] connect $net
      [find_iterm $buffer A] connect [resolve $reference]
    }
    remove {
      lappend removed_registers [lindex $item 1]
    }
  }
}
foreach {name inputs} $cell_inputs {
  set inst [find_inst $name]
  foreach {pin reference} $inputs {
    connect [find_iterm $inst $pin] [resolve $reference]
  }
}

# scan: the pin that continues a chain from a flop's output, directly or through hold buffers that feed only the
# chain
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[string match scan_out_*_buffer [$inst getName]]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![scan_only $load]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc chain_load {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_only $iterm]} {
      return $iterm
    }
  }
  return ""
}

# removed registers leave their chain, whose next pin takes the removed flop's scan input
set removed_registers [expr {[info exists removed_registers] ? $removed_registers : {}}]
foreach name $removed_registers {
  set flop [find_inst $name]
  set next [chain_load $flop]
  if {$next eq ""} {
    error "eco: $name continues no scan chain"
  }
  connect $next [[find_iterm $flop SI] getNet]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
      touch $net
      lappend freed $net
    }
  }
  lappend removed [$flop getName]
  odb::dbInst_destroy $flop
}

# gates left without loads go, back to the registers, ports and macros; the clock tree, taps, fill, flops, clock
# gates, macros and spare cells stay
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DFF|SDF|ICG|DLL|DHL)} $name] ||
      [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set work {}
foreach net $freed {
  if {[catch {$net getName}]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend work [[$iterm getInst] getName]
    }
  }
  lappend work_nets [$net getName]
}
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sweepable $inst]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
      touch $net
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}
foreach name [expr {[info exists work_nets] ? $work_nets : {}}] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# first places of the new cells: the mean of the pins they connect to, over nets of up to 40 pins, repeated so
# that chains of new cells settle between their ends
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set estimate [dict create]
set core [$block getCoreArea]
for {set round 0} {$round < 10} {incr round} {
  foreach name $added {
    set inst [find_inst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([$net getSigType] in {POWER GROUND}) || [llength [$net getITerms]] > 40 ||
          [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $estimate $other_name]} {
          lassign [dict get $estimate $other_name] x y
        } elseif {[$other_inst isPlaced]} {
          lassign [pin_point $other] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count} {
      dict set estimate $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach name $added {
  set inst [find_inst $name]
  if {![dict exists $estimate $name]} {
    dict set estimate $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign [dict get $estimate $name] x y
  set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc by_distance {flop names} {
  set keyed {}
  foreach name $names {
    set other [$::block findInst [db_name $name]]
    if {$other ne "NULL"} {
      lappend keyed [list [distance $flop $other] $other]
    }
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# the next scan pin from a chain net, through buffers that may also drive logic
proc chain_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match scan_out_*_buffer [$inst getName]] ||
        ([string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"))} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set next [chain_next $out [expr {$depth + 1}]]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

proc trace_chains {} {
  set members {}
  set lengths {}
  for {set index 0} {[$::block findNet "scan_in_${index}_buffered"] ne "NULL"} {incr index} {
    set net [$::block findNet "scan_in_${index}_buffered"]
    set length 0
    while {1} {
      set next [chain_next $net]
      if {$next eq ""} {
        error "eco: chain $index breaks after $length flops at net [$net getName]"
      }
      set inst [$next getInst]
      if {[string match scan_out_*_buffer [$inst getName]]} {
        break
      }
      incr length
      dict set members [$inst getName] $index
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return [list $members $lengths]
}

# the chains follow the clock tree, so the registers nearest to the new flops mostly lie in one chain; a new flop
# joins the nearest register whose core chain holds less than an equal share of the core flops after the edit, so
# that the seven core chains stay within 1% of each other
lassign [trace_chains] chain_of chain_lengths
set core_flops [tcl::mathop::+ {*}[lrange $chain_lengths 0 6]]
foreach name $new_registers {
  set siblings [dict get $clock_siblings $name]
  set first [lindex [by_distance [find_inst $name] $siblings] 0]
  if {$first ne "" && [dict exists $chain_of [$first getName]] && [dict get $chain_of [$first getName]] < 7} {
    incr core_flops
  }
}
set chain_cap [expr {int(ceil($core_flops / 7.0))}]
puts "eco: core chains of [lrange $chain_lengths 0 6] flops before the new ones, at most $chain_cap after"

# clock, scan enable and chain from the nearest register on the same clock: its leaf clock net, its leaf of the scan
# enable tree, and its place in the chain, which the new flop takes just after it
set stitched {}
dict for {name siblings} $clock_siblings {
  set flop [find_inst $name]
  set nearest [by_distance $flop $siblings]
  if {![llength $nearest]} {
    error "eco: no register on the clock of $name"
  }
  set sibling [lindex $nearest 0]
  connect [find_iterm $flop CLK] [[find_iterm $sibling CLK] getNet]
  if {$name ni $new_registers} {
    continue
  }
  connect [find_iterm $flop SE] [[find_iterm $sibling SE] getNet]
  set done 0
  set candidates $nearest
  set core [expr {[dict exists $chain_of [$sibling getName]] && [dict get $chain_of [$sibling getName]] < 7}]
  foreach pass {siblings chains} {
    # when the nearest registers' chains are full, the nearest core register of a chain with room
    if {$pass eq "chains" && $core} {
      set keyed {}
      dict for {other chain} $chain_of {
        if {$chain < 7 && [lindex $chain_lengths $chain] < $chain_cap} {
          set inst [$block findInst $other]
          lappend keyed [list [distance $flop $inst] $inst]
        }
      }
      set candidates [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    }
    foreach sibling $candidates {
      set next [chain_load $sibling]
      if {$next eq "" || ![dict exists $chain_of [$sibling getName]]} {
        continue
      }
      set chain [dict get $chain_of [$sibling getName]]
      if {$chain < 7 && [lindex $chain_lengths $chain] >= $chain_cap} {
        continue
      }
      lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
      dict set chain_of [$flop getName] $chain
      set qn [[find_iterm $sibling QN] getNet]
      connect $next [[find_iterm $flop QN] getNet]
      connect [find_iterm $flop SI] $qn
      lappend stitched "$name after [$sibling getName]"
      set done 1
      break
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "eco: no chain place for $name"
  }
}

# a new load on a net of many pins moves to the nearest leaf of the buffer tree that the net drives, so that the
# large net keeps its wires
proc buffer_leaves {net} {
  set leaves [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[buffer_leaves $out]
      }
    }
  }
  return $leaves
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  return ""
}

set rehung 0
foreach name $added {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] <= 40 ||
        [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [pin_point $iterm] x y
    set best $net
    set best_distance inf
    foreach leaf [buffer_leaves $net] {
      set point [net_point $leaf]
      if {$point eq "" || [llength [$leaf getITerms]] > 40} {
        continue
      }
      lassign $point leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best ne $net} {
      connect $iterm $best
      incr rehung
    }
  }
}

# every net left with loads has a driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {[loads $net] > 0 && $drivers != 1} {
    error "eco: net $name has $drivers drivers"
  }
}

# nets whose pins changed lose their wires in the routing step
set changed_nets {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    lappend changed_nets $name
  }
}

# chain lengths after the edit
set file [open $eco/reports/eco_scan_chains.txt w]
set index 0
foreach length [lindex [trace_chains] 1] {
  puts $file "chain $index: $length flops"
  puts "eco: chain $index: $length flops"
  incr index
}
close $file

write_names $eco/eco_added.txt $added
write_names $eco/eco_removed.txt $removed
write_names $eco/eco_nets.txt $changed_nets
write_names $eco/reports/eco_scan_stitch.txt $stitched
puts "eco: [llength $added] cells added, [llength $removed] removed ([llength $removed_registers] registers),\
  [llength $changed_nets] nets changed, $rehung loads moved to buffer tree leaves"
write_eco_checkpoint eco_1_patch

# placement: fill goes first, so that new cells find free sites (the finish step fills again), and only new cells
# move: the rest is locked for legalization and released after it
remove_fillers
set new_cells [dict create]
foreach name $added {
  dict set new_cells $name [[$block findInst $name] getLocation]
}
set locked [legalize_only [dict keys $new_cells]]

set total 0.0
set largest 0.0
set largest_name ""
dict for {name location} $new_cells {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set total [expr {$total + $moved}]
  if {$moved > $largest} {
    set largest $moved
    set largest_name $name
  }
}
set line [format "new cells legalized: %d, mean move from the first place %.2f um, largest %.2f um (%s), cells locked: %d" \
  [dict size $new_cells] [expr {$total / max([dict size $new_cells], 1)}] $largest $largest_name $locked]
write_names $eco/reports/eco_2_place.txt [list $line]
puts "eco_2_place: $line"

# the new cells come from synthesis unsized and unbuffered: a new gate drove 60 loads at 737 ps of slew on the
# routed database, and setup read -308 ps. Slew, capacitance, setup and hold are repaired here on placement
# parasitics, with the frozen flow's margins, before the changed nets are routed; cells that repair adds or
# resizes are legalized with the rest locked
set_dont_use $dont_use
estimate_parasitics -placement
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20

# the patch's paths lose more setup slack to routing than the frozen ones: on the release 1.1 ECO the patch's
# endpoints that lay within 50 ps at this step fell by up to 68.6 ps once routed (frozen endpoints by up to 42 ps,
# none of them below zero). The capture clock pins of the endpoints that the new cells and changed nets reach
# therefore carry 65 ps of setup uncertainty above the constraints' while the repair runs, so that those paths are
# repaired to 70 ps with the block's own margin of 5 ps, and the rest of the block keeps that margin. A pin's
# uncertainty replaces the clock's. The pins are released before the figures and the checkpoint.
set patch_setup_extra 65.0
set file [open constraints/tgen_func.sdc]
set setup_uncertainty [lsort -unique [lmap {- value} [regexp -all -inline -line {^set_clock_uncertainty -setup (\S+) } [read $file]] {set value}]]
close $file
if {[llength $setup_uncertainty] != 1} {
  error "eco_2_place: expected one setup uncertainty in constraints/tgen_func.sdc, found '$setup_uncertainty'"
}
set sources {}
set unmatched 0
foreach name $added {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    incr unmatched
    continue
  }
  lappend sources {*}[get_pins -of_objects $cell -filter "direction == output"]
}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    incr unmatched
    continue
  }
  lappend sources {*}[get_pins -quiet -of_objects $sta_net -filter "direction == output"]
}
if {$unmatched} {
  error "eco_2_place: $unmatched added cells or changed nets not found in the timing graph"
}
# endpoints within 200 ps of the paths through them; others lie beyond the margin's reach
set capture_pins [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -corner slow -through $sources -slack_max 200 -group_path_count 100000 \
                -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} {
    continue
  }
  set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  if {[llength $clock] != 1} {
    continue
  }
  incr endpoints
  dict set capture_pins [get_full_name $clock] $clock
}
set worst_before [format %.1f [sta::worst_slack -max -corner slow]]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $patch_setup_extra}] [dict values $capture_pins]
puts [format "eco_2_place: setup margin %.1f ps above the block's at %d capture clock pins of %d endpoints of the patch, worst slack %s ps before, %.1f ps with it" \
  $patch_setup_extra [dict size $capture_pins] $endpoints $worst_before [sta::worst_slack -max -corner slow]]
# no buffer removal: removing one merges its two nets, and this session's incremental global router then joins
# their stored routes at the buffer's pins and stops with GRT-0703 where the patch or the legalization left a route
# stale; a removed buffer would also be one more frozen cell outside the plan
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 70
unset_clock_uncertainty -setup [dict values $capture_pins]

# the pins' uncertainty must not outlive the repair: the constraints as the session now holds them are written out
# and searched for it
write_sdc $eco/reports/eco_2_place.sdc
set file [open $eco/reports/eco_2_place.sdc]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set left {}
foreach {line object} [regexp -all -inline -line {^set_clock_uncertainty -(?:setup|hold) \S+ (.+)$} [read $file]] {
  if {$object ni $clocks} {
    lappend left $line
  }
}
close $file
if {[llength $left]} {
  error "eco_2_place: setup margin left on [llength $left] pins after the repair: [lindex $left 0]"
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $name
  }
}
legalize_only [concat [dict keys $new_cells] $repaired]
write_names $eco/reports/eco_2_repaired.txt $repaired
puts "eco_2_place: [llength $repaired] cells added or resized by repair on placement parasitics"
eco_figures eco_2_place

# nets whose pins changed and every net of a new cell lose their wires; the routing step routes them again
set names [dict create]
foreach name $changed_nets {
  dict set names $name 1
}
foreach name [concat $added $repaired] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
      dict set names [$net getName] 1
    }
  }
}
set rerouted {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
write_names $eco/eco_rerouted.txt $rerouted
puts "eco_2_place: [llength $rerouted] nets lose their wires"
global_route -end_incremental -congestion_report_file $eco/reports/eco_2_congestion.rpt
write_eco_checkpoint eco_2_place
