# Hold cells of a routed database by what they fix and by the stage that put them in.
# Runs in the layout flow's environment with HOLD_STAGE (such as 6_final) in RESULTS_DIR and
# HOLD_REPORT, the report to write. The netlists that the clock tree and global route stages
# leave in WORK_HOME tell which stage put each hold cell in.
#
# A hold cell is an instance that hold repair named hold<N>. Its group comes from the pins that
# its chain of hold cells leads to and from the registers that launch into the chain:
#   sram_data, sram_address, sram_enable  an SRAM input (wd_in and w_mask_in, addr_in, ce_in and we_in)
#   scan                                  a scan input (SI) of a register
#   port                                  an input port launches, or an output port captures
#   aon, region                           register to register inside the always-on logic or the region
#   crossing                              register to register across the region's boundary
#   other                                 none of these found within the walk's depth
# The region's cells are those of u_spill_refill; the clamps (u_iso) are always on.

set db [ord::get_db]
read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE).odb
set block [ord::get_db_block]

proc names_in { file } {
  if { ![file exists $file] } {
    utl::error FLW 960 "hold cells: no netlist $file"
  }
  set names {}
  set channel [open $file r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*\S+\s+(hold\d+)\s*\(} $line -> name] } {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}
set at_tree [names_in $::env(SQ_CLOCK_TREE_NETLIST)]
set at_route [names_in $::env(SQ_GLOBAL_ROUTE_NETLIST)]

proc is_hold { inst } {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    return 1
  }
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc domain_of { name } {
  expr { [regexp {^u_spill_refill[./]} $name] ? "region" : "aon" }
}

proc out_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# what a net's loads capture, walking through hold cells and up to depth levels of logic
proc captures { net depth } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_hold $inst] } {
      set next [out_net $inst]
      if { $next != "NULL" } {
        lappend found {*}[captures $next $depth]
      }
    } elseif { [[$inst getMaster] getType] == "BLOCK" } {
      lappend found [list sram $pin [$inst getName]]
    } elseif { [is_sequential $inst] } {
      lappend found [list register $pin [$inst getName]]
    } elseif { $depth > 0 } {
      set next [out_net $inst]
      if { $next != "NULL" } {
        lappend found {*}[captures $next [expr { $depth - 1 }]]
      }
    }
  }
  return $found
}

# what launches into a net, walking back through hold cells and up to depth levels of logic
proc launches { net depth } {
  set key "[$net getName] $depth"
  if { [info exists ::launch_memo($key)] } {
    return $::launch_memo($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_sequential $inst] } {
      lappend found [list register [$inst getName]]
    } elseif { [is_hold $inst] || $depth > 0 } {
      set next_depth [expr { [is_hold $inst] ? $depth : $depth - 1 }]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL"
             && [[$input getNet] getSigType] == "SIGNAL" } {
          lappend found {*}[launches [$input getNet] $next_depth]
        }
      }
    }
  }
  set found [lsort -unique $found]
  set ::launch_memo($key) $found
  return $found
}

set groups {sram_data sram_address sram_enable scan port aon region crossing other}
set stages {clock_tree global_route eco}
foreach group $groups {
  foreach stage $stages {
    set count($group,$stage) 0
  }
  set masters($group) {}
}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set name [$inst getName]
  if { [dict exists $at_tree $name] } {
    set stage clock_tree
  } elseif { [dict exists $at_route $name] } {
    set stage global_route
  } else {
    set stage eco
  }
  set net [out_net $inst]
  set ends [expr { $net == "NULL" ? {} : [captures $net 4] }]
  set input [lindex [lsearch -all -inline -not [lmap t [$inst getITerms] {
    expr { [$t isInputSignal] && [$t getNet] != "NULL" ? $t : "" } }] {}] 0]
  set starts [expr { $input == "" ? {} : [launches [$input getNet] 6] }]

  set group other
  set pins [lmap end $ends { expr { [lindex $end 0] == "sram" ? [lindex $end 1] : "" } }]
  if { [lsearch -regexp $pins {^(wd_in|w_mask_in)}] >= 0 } {
    set group sram_data
  } elseif { [lsearch -regexp $pins {^addr_in}] >= 0 } {
    set group sram_address
  } elseif { [lsearch -regexp $pins {^(ce_in|we_in)}] >= 0 } {
    set group sram_enable
  } elseif { [lsearch -exact [lmap end $ends { expr { [lindex $end 0] == "register" ? [lindex $end 1] : "" } }] SI] >= 0 } {
    set group scan
  } elseif { [lsearch -index 0 $ends port] >= 0 || [lsearch -index 0 $starts port] >= 0 } {
    set group port
  } else {
    set capture_domains [lsort -unique [lmap end $ends {
      expr { [lindex $end 0] == "register" ? [domain_of [lindex $end 2]] : [continue] } }]]
    set launch_domains [lsort -unique [lmap start $starts {
      expr { [lindex $start 0] == "register" ? [domain_of [lindex $start 1]] : [continue] } }]]
    if { [llength $capture_domains] > 0 && [llength $launch_domains] > 0 } {
      if { [llength [lsort -unique [concat $capture_domains $launch_domains]]] > 1 } {
        set group crossing
      } else {
        set group [lindex $capture_domains 0]
      }
    }
  }
  incr count($group,$stage)
  dict incr masters($group) [[$inst getMaster] getName]
  foreach end $ends {
    switch [lindex $end 0] {
      port { dict set endpoints($group) [lindex $end 1] 1 }
      default { dict set endpoints($group) "[lindex $end 2]/[lindex $end 1]" 1 }
    }
  }
}

# the pins that the chains lead to, a group a line, for a report of their paths
set channel [open $::env(HOLD_REPORT).ends w]
foreach group $groups {
  if { [info exists endpoints($group)] } {
    puts $channel [list $group [dict keys $endpoints($group)]]
  }
}
close $channel

set report [open $::env(HOLD_REPORT) w]
puts $report "# hold cells of $::env(HOLD_STAGE) by group and stage; written by scripts/hold_cells.tcl"
puts $report [format "%-13s %10s %12s %6s %7s  %s" group clock_tree global_route eco total cells]
foreach stage $stages {
  set column($stage) 0
}
foreach group $groups {
  set sum 0
  foreach stage $stages {
    incr sum $count($group,$stage)
    incr column($stage) $count($group,$stage)
  }
  set cells [lmap {master n} $masters($group) { format "%s %d" [regsub {_ASAP7_75t_} $master _] $n }]
  puts $report [format "%-13s %10d %12d %6d %7d  %s" $group $count($group,clock_tree) \
    $count($group,global_route) $count($group,eco) $sum [join $cells {, }]]
}
puts $report [format "%-13s %10d %12d %6d %7d" all $column(clock_tree) $column(global_route) \
  $column(eco) $total]
close $report
puts [exec cat $::env(HOLD_REPORT)]
if { $total == 0 } {
  utl::warn FLW 961 "hold cells: none named hold<N> in $::env(HOLD_STAGE)"
}
