source $::env(SCRIPTS_DIR)/util.tcl

set start [clock seconds]
set_thread_count $::env(NUM_CORES)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(SQ_CHANGE_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route/setup.tcl
source $::env(FLOW_DIR)/place/legalize.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the patch's cells (scripts/eco_netlist.py) and how its ports join the base
source $::env(SQ_CHANGE_CELLS)
set bound [dict create]
proc bind_register { port name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 930 "change: no register $name for $port"
  }
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    utl::error FLW 930 "change: $name drives no net for $port"
  }
  dict set ::bound $port [list net $net]
}
proc bind_tree { port name pin } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 931 "change: no tree root $name for $port"
  }
  dict set ::bound $port [list tree [[$inst findITerm $pin] getNet]]
}
proc bind_clock { port } {
  dict set ::bound $port [list clock {}]
}
proc bind_splice { port output name pin } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 932 "change: no instance $name for $port"
  }
  dict set ::bound $port [list splice [[$inst findITerm $pin] getNet]]
  dict set ::bound $output [list net [[$inst findITerm $pin] getNet]]
}
source $::env(SQ_CHANGE_BINDING)
foreach { port direction } $patch_ports {
  if { ![dict exists $bound $port] } {
    utl::error FLW 933 "change: patch port $port is not bound"
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# pins of every signal net, to find what routing must redo
proc net_state { } {
  set state {}
  foreach net [$::block getNets] {
    if { [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
# Fillers leave the rows while the new cells are placed and come back after routing.
remove_fillers
set before [net_state]
set base_insts [$block getInsts]
global_route -start_incremental

# splices: the base driver moves to a net of its own, which the patch reads
foreach port [dict keys $bound] {
  lassign [dict get $bound $port] kind net
  if { $kind != "splice" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    utl::error FLW 934 "change: [$net getName] for $port has no driver"
  }
  set base_net [odb::dbNet_create $block "[$net getName]_base"]
  $driver disconnect
  $driver connect $base_net
  dict set bound $port [list net $base_net]
}

# cells, with flops as the scan flops of the flow
set added {}
set flops {}
set internal [dict create]
set late [dict create]
foreach { name master_name pins } $patch_cells {
  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_.*)$} $master_name -> drive flavour] } {
    set master_name SDFHx${drive}_$flavour
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 935 "change: no cell $master_name"
  }
  # the database keeps the brackets of a register's name escaped
  set full $patch_prefix[string map {[ \\[ ] \\]} $name]
  if { ![string match {*$_*} $name] } {
    set full ${patch_prefix}eco$name
  }
  if { [$block findInst $full] != "NULL" } {
    utl::error FLW 936 "change: $full is in the base"
  }
  set inst [odb::dbInst_create $block $master $full]
  lappend added $inst
  if { [string match SDFH* $master_name] } {
    lappend flops $inst
  }
  foreach { pin net_name } $pins {
    if { [dict exists $bound $net_name] } {
      dict lappend late $inst $pin $net_name
      continue
    }
    if { ![dict exists $internal $net_name] } {
      set net_full ${patch_prefix}eco$net_name
      if { [$block findNet $net_full] != "NULL" } {
        utl::error FLW 936 "change: net $net_full is in the base"
      }
      dict set internal $net_name [odb::dbNet_create $block $net_full]
    }
    [$inst findITerm $pin] connect [dict get $internal $net_name]
  }
}

# ports bound to one net are joined now; trees and clocks once the cells have places
set anchors [dict create]
dict for { inst connections } $late {
  foreach { pin port } $connections {
    lassign [dict get $bound $port] kind net
    if { $kind == "net" } {
      [$inst findITerm $pin] connect $net
    }
  }
}

# A new cell starts at the mean of the base cells on its nets, taken over the patch's own
# nets in a few passes, and is then legalized with every base cell locked.
proc neighbours { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set is_new [dict create]
foreach inst $added {
  dict set is_new $inst 1
}
set place [dict create]
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [neighbours $inst] {
    if { ![dict exists $is_new $other] } {
      lassign [centre $other] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count > 0 } {
    dict set place $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
  }
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    if { [dict exists $place $inst] } {
      lassign [dict get $place $inst] x y weight
      set sum_x [expr { $x * $weight }]
      set sum_y [expr { $y * $weight }]
      set count $weight
    }
    foreach other [neighbours $inst] {
      if { [dict exists $is_new $other] && [dict exists $place $other] } {
        lassign [dict get $place $other] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set place $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
    }
  }
}
foreach inst $added {
  if { ![dict exists $place $inst] } {
    utl::error FLW 937 "change: [$inst getName] has no base cell near"
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst $base_insts {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# no new cell in the switched region or the clamp band
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $added {
      lassign [centre $inst] x y
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        utl::error FLW 938 "change: [$inst getName] lies in [$region getName]"
      }
    }
  }
}

# Tree ports: each pin takes the nearest leaf net of the buffer tree, one that feeds logic and
# not only buffers, so that the root's own load is left as it was.
proc tree_nets { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend queue $out
        }
      } else {
        set leaf 1
      }
    }
    if { $leaf && $net != $root } {
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 944 "change: the tree of [$root getName] has no leaf net"
  }
  return $leaves
}

# the clock path of a flop, as the gates and buffers between its pin and the port
proc clock_path { inst } {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $path]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return {}
    }
    set gate [$driver getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } {
      lappend path [$gate getName]
    }
    set input [$gate findITerm A]
    if { $input == "NULL" } {
      set input [$gate findITerm CLK]
    }
    if { $input == "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set clock_group [clock_path [$block findInst $clock_like]]
set clock_neighbour [dict create]
set group_flops {}
set scan_flops {}
foreach inst $base_insts {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDFH* $master_name] } {
    continue
  }
  if { [string match u_spill_refill.* [$inst getName]] } {
    continue
  }
  lappend scan_flops $inst
  if { [clock_path $inst] == $clock_group } {
    lappend group_flops $inst
  }
}
utl::info FLW 939 "change: clock group of $clock_like: [llength $group_flops] flops"

dict for { inst connections } $late {
  foreach { pin port } $connections {
    lassign [dict get $bound $port] kind net
    set here [centre $inst]
    if { $kind == "tree" } {
      set best NULL
      foreach candidate [tree_nets $net] {
        set driver [net_driver $candidate]
        set length [distance $here [centre [$driver getInst]]]
        if { $best == "NULL" || $length < $best_length } {
          set best $candidate
          set best_length $length
        }
      }
      [$inst findITerm $pin] connect $best
    } elseif { $kind == "clock" } {
      set best NULL
      foreach flop $group_flops {
        set length [distance $here [centre $flop]]
        if { $best == "NULL" || $length < $best_length } {
          set best $flop
          set best_length $length
        }
      }
      [$inst findITerm $pin] connect [[$best findITerm CLK] getNet]
      dict set clock_neighbour $inst $best
    }
  }
}

# scan enable from the nearest scan flop of the domain
foreach flop $flops {
  set here [centre $flop]
  set best NULL
  foreach other $scan_flops {
    set length [distance $here [centre $other]]
    if { $best == "NULL" || $length < $best_length } {
      set best $other
      set best_length $length
    }
  }
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}

# Scan: each new flop goes before the chain flop that costs the least extra wire, and the
# always-on chains keep lengths within one flop of each other, as the stitching made them.
set aon {}
set order [dict create]
foreach { index names } $base_chains {
  set members {}
  set aon_chain 1
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 940 "change: chain $index names $name, which is not in the base"
    }
    if { [string match u_spill_refill.* $name] } {
      set aon_chain 0
    }
    lappend members $inst
  }
  dict set order $index $members
  if { $aon_chain } {
    lappend aon $index
  }
}
proc detour { members flop } {
  set here [centre $flop]
  set best_cost -1
  set best_position 0
  set previous [centre [lindex $members 0]]
  for { set position 1 } { $position < [llength $members] } { incr position } {
    set next [centre [lindex $members $position]]
    set cost [expr { [distance $previous $here] + [distance $here $next] - [distance $previous $next] }]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best_cost $cost
      set best_position $position
    }
    set previous $next
  }
  list $best_cost $best_position
}
set total [llength $flops]
foreach index $aon {
  incr total [llength [dict get $order $index]]
}
set floor [expr { $total / [llength $aon] }]
set spare [expr { $total % [llength $aon] }]
set costs {}
foreach flop $flops {
  foreach index $aon {
    lappend costs [list [lindex [detour [dict get $order $index] $flop] 0] $flop $index]
  }
}
set costs [lsort -integer -index 0 $costs]
set taken [dict create]
set share [dict create]
foreach index $aon {
  dict set share $index 0
}
set assignment {}
foreach entry $costs {
  lassign $entry cost flop index
  if { [dict exists $taken $flop] } {
    continue
  }
  set length [expr { [llength [dict get $order $index]] + [dict get $share $index] }]
  if { $length >= $floor + 1 || ($length == $floor && $spare == 0) } {
    continue
  }
  if { $length == $floor } {
    incr spare -1
  }
  dict set taken $flop 1
  dict incr share $index
  lappend assignment [list $flop $index]
}
if { [llength $assignment] != [llength $flops] } {
  utl::error FLW 941 "change: [llength $assignment] of [llength $flops] new flops found a chain"
}
# A link that leaves for a chain further off is driven by a buffer of its own beside the flop,
# which keeps the long wire off the flop's functional output.
set scan_buffer [$db findMaster $::env(SQ_CHANGE_SCAN_BUFFER)]
set scan_report {}
set scan_buffers {}
foreach entry $assignment {
  lassign $entry flop index
  set members [dict get $order $index]
  lassign [detour $members $flop] cost position
  set next [lindex $members $position]
  set link [[$next findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$next findITerm SI] disconnect
  if { $cost > $::env(SQ_CHANGE_SCAN_REACH) * $dbu } {
    set buffer [odb::dbInst_create $block $scan_buffer "[$flop getName]_scan"]
    set out [odb::dbNet_create $block "[$flop getName]_scan_link"]
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$buffer findITerm Y] connect $out
    [$next findITerm SI] connect $out
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    lappend added $buffer
  } else {
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  }
  dict set order $index [linsert $members $position $flop]
  lappend scan_report [format "%-40s chain %2d before %-40s detour %7.2f um" [$flop getName] $index \
    [$next getName] [expr { double($cost) / $::dbu }]]
}
set stream [open $::env(SQ_CHANGE_CHAINS_OUT) w]
puts $stream "\{\"chains\": \["
set entries {}
dict for { index members } $order {
  set names {}
  foreach inst $members {
    lappend names "\"[string map {\\[ [ \\] ]} [$inst getName]]\""
  }
  lappend entries "    \{\"index\": $index, \"length\": [llength $names], \"flops\": \[[join $names {, }]\]\}"
}
puts $stream [join $entries ",\n"]
puts $stream "\]\}"
close $stream

if { [llength $scan_buffers] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $scan_buffers $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed again
set after [net_state]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $after $name] && (![dict exists $before $name]
       || [dict get $before $name] != [dict get $after $name]) } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
utl::info FLW 942 "change: [llength $added] cells added, [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_change_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 943 "change: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the change's record
set report [open $::env(REPORTS_DIR)/5_change.rpt w]
puts $report "cells added [llength $added], flops [llength $flops], nets routed again [llength $rerouted]"
foreach inst $added {
  lassign [centre $inst] x y
  puts $report [format "cell %-44s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach line $scan_report {
  puts $report "scan $line"
}
dict for { flop neighbour } $clock_neighbour {
  puts $report "clock [$flop getName] [[[$flop findITerm CLK] getNet] getName] beside [$neighbour getName]"
}
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report

# The timing eco that follows may size and buffer the change's cells, but no cell of the base:
# a base cell that it upsized was moved a row by legalization.
foreach inst $base_insts {
  $inst setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(SQ_CHANGE_BASE)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "change done in [expr { [clock seconds] - $start }] s"
