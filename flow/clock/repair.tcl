proc repeater { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clock pins join the register tree ahead of the registers that drive the SRAM, each through
# a buffer of its own
# Below each pin's former net the nets that repeaters alone lead to are walked with their polarity,
# so that no clock gate is crossed. From the clock pins of the SRAM's input registers the tree is
# climbed to that ungated part, and one level further where the registers hang right on it.
foreach entry $::sram_clock_pins {
  lassign $entry sram_pin root
  set parity($root) 0
  set parent($root) NULL
  set nets [list $root]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set next [output_net $inst]
      if { [$iterm isInputSignal] && [repeater $inst] && $next != "NULL" } {
        set parity($next) [expr { $parity($net) ^ [regexp {INV} [[$inst getMaster] getName]] }]
        set parent($next) $net
        lappend nets $next
      }
    }
  }

  set sram [$sram_pin getInst]
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
    if { [sta::sta_to_db_pin $pin] != $sram_pin } {
      lappend data_pins $pin
    }
  }
  set counts {}
  set direct {}
  foreach start [get_fanin -to $data_pins -startpoints_only] {
    if { [get_property $start is_port] } {
      continue
    }
    set net [[sta::sta_to_db_pin $start] getNet]
    set first $net
    while { $net != "NULL" && ![info exists parity($net)] } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        set net NULL
      } elseif { [repeater $driver] } {
        set net [[$driver findITerm A] getNet]
      } elseif { [string match ICG* [[$driver getMaster] getName]] } {
        set net [[$driver findITerm CLK] getNet]
      } else {
        set net NULL
      }
    }
    if { $net != "NULL" } {
      dict incr counts $net
      if { $net == $first } {
        dict set direct $net 1
      }
    }
  }
  if { [dict size $counts] == 0 } {
    utl::error FLW 812 "no register clocked from [$root getName] drives [$sram getName]"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set target $best
  if { [dict exists $direct $best] && $parent($target) != "NULL" } {
    set target $parent($target)
  }
  # The SRAM's own clock buffer, at its pin, is driven from SQ_SRAM_CLOCK_LEVELS levels further
  # up, so that the SRAM is clocked ahead of its input registers by about one level of the tree:
  # its 55 ps hold check then needs no delay on its inputs.
  for { set level 0 } { $level < $::env(SQ_SRAM_CLOCK_LEVELS) && $parent($target) != "NULL" } { incr level } {
    set target $parent($target)
  }
  while { $parity($target) != 0 && $parent($target) != "NULL" } {
    set target $parent($target)
  }
  $sram_pin connect $target
  set box [$sram_pin getBBox]
  set macro [$sram getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { $pin_x - [$macro xMin] / double($dbu) < [$macro xMax] / double($dbu) - $pin_x } {
    set x [expr { [$macro xMin] / double($dbu) - $::env(SQ_SRAM_CLOCK_GAP) - 1.0 }]
  } else {
    set x [expr { [$macro xMax] / double($dbu) + $::env(SQ_SRAM_CLOCK_GAP) }]
  }
  set load {}
  foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
    if { [sta::sta_to_db_pin $pin] == $sram_pin } {
      set load $pin
    }
  }
  insert_buffer -buffer_cell $::env(SQ_SRAM_CLOCK_BUFFER) -load_pins $load -location [list $x $pin_y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  utl::info FLW 811 "clock tree: [$sram getName] by its own buffer on [$target getName], $level level(s) above the clock of [dict get $counts $best] of its input registers"
  array unset parity
  array unset parent
}

# port budgets follow the built tree
set ::clock_tree_built 1
uplevel #0 [list source $::env(SQ_SDC)]
estimate_parasitics -placement

repair_timing_helper

# rst_n reaches the synchronizer's asynchronous clears through three buffers of its own. The
# bypass path is repaired for mbist, and without them that repair releases the clears ahead of
# the clock in scan_shift (removal).
set clears [get_pins {u_rst.first_stage*/RESETN u_rst.second_stage*/RESETN}]
if { [llength $clears] != 2 } {
  utl::error FLW 813 "expected the two clears of the reset synchronizer, found [llength $clears]"
}
set loads $clears
for { set stage 0 } { $stage < 3 } { incr stage } {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -load_pins_on_diff_nets \
    -buffer_name reset_clear_delay -net_name reset_clear_delay]
  set loads [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
}
utl::info FLW 814 "rst_n reaches the synchronizer's clears through three delay buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_def $::env(SQ_CLOCK_TREE_DEF)
write_verilog $::env(SQ_CLOCK_TREE_NETLIST)
