source flow/common.tcl
source flow/scan_common.tcl
read_design $out/6_global_place.odb
set block [ord::get_db_block]

# spares before the chains, so that their flops are stitched with the rest
source flow/spares.tcl
create_spare_cells

# scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops([clock_of $inst]) $inst
  }
}
if {[array size flops] != 2} {
  error "scan flops on clocks other than clk and ring_clk: [array names flops]"
}

# order by place: rows of 10 um from south to north, west to east and back again, so neighbours in a chain
# are neighbours on the die
proc by_place {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# the tree builder clusters the flops of each clock gate apart, and a link between two gate branches parts near
# the root, where the clock derate makes it miss hold, so the flops of one gate follow each other, in order of
# place, and the gates follow their centres in rows of 20 um
proc by_branch {insts} {
  set members {}
  foreach inst $insts {
    dict lappend members [branch_of $inst] $inst
  }
  set keyed {}
  dict for {branch group} $members {
    lassign [centre_of $group] x y
    set row [expr {int([ord::dbu_to_microns $y] / 20.0)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $branch]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[by_place [dict get $members [lindex $item 2]]]
  }
  puts "[llength $insts] flops below [dict size $members] clock gate branches"
  return $ordered
}

# chains 0 to 6 share the core flops in equal parts, chain 7 holds the ring flops
set chains {}
set ordered [by_branch $flops(clk)]
set length [expr {int(ceil([llength $ordered] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [by_branch $flops(ring_clk)]

# no chain may end on a synchronizer's first stage, whose output must feed its second stage only
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [is_first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index != $last} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# buffers at the scan pins, placed at the pin and legalized later
proc pin_buffer {term name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.27])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the scan output ports are tied low in the RTL: each gets a buffer of its own, and the tie goes when unused
proc output_buffer {index} {
  set term [$::block findBTerm "scan_out\[$index\]"]
  set tied [$term getNet]
  $term disconnect
  set outer [odb::dbNet_create $::block "scan_out_${index}_pin"]
  $term connect $outer
  set buffer [pin_buffer $term "scan_out_${index}_buffer"]
  [$buffer findITerm Y] connect $outer
  if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  return $buffer
}

# the scan input ports drive nothing before stitching: each gets a buffer here
proc input_net {index} {
  set term [$::block findBTerm "scan_in\[$index\]"]
  set buffer [pin_buffer $term "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect [$term getNet]
  set inner [odb::dbNet_create $::block "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $inner
  return $inner
}

set index 0
foreach chain $chains {
  set previous [input_net $index]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [[output_buffer $index] findITerm A] connect $previous
  puts [format "chain %d: %d flops on %s, from %s to %s" $index [llength $chain] [clock_of [lindex $chain 0]] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

estimate_parasitics -placement
report_stage 7_scan_stitch
write_checkpoint 7_scan_stitch
