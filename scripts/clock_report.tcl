# Runs in the layout flow's environment, with CLOCK_STAGE (such as 4_cts) and one corner in CORNERS.
# The constraints are read afresh, as sign-off reads them, since the flow's copy names the slow library.
set corner [lindex $::env(CORNERS) 0]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
source $::env(SQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr { 0.05 * $period }]
set report_file $::env(REPORTS_DIR)/clock_$::env(CLOCK_STAGE)_$corner.rpt

# sinks of the register tree
set registers {}
set no_tree {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if { [[[sta::sta_to_db_inst $cell] getMaster] getType] == "BLOCK" || [get_property $cell is_clock_gate] } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { [llength [$net getBTerms]] > 0 } {
    lappend no_tree [get_full_name $pin]
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set registers [get_full_name $cell] [list $early $late [expr { ($early + $late) / 2.0 }]]
}
if { [dict size $registers] == 0 } {
  utl::error FLW 801 "no register is clocked by clk"
}
if { [llength $no_tree] > 0 } {
  utl::error FLW 802 "no clock tree: [llength $no_tree] register clock pins hang on the port's net, such as [lindex $no_tree 0]"
}

proc summary { values } {
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

set always_on {}
set switched {}
set all {}
foreach { name times } $registers {
  set middle [lindex $times 2]
  lappend all $middle
  if { [string match {u_spill_refill.*} $name] } {
    lappend switched $middle
  } else {
    lappend always_on $middle
  }
}
lassign [summary $all] count shortest mean longest

# registers on port paths, clock, test and reset ports aside
set skipped { clk jtag_* scan_* test_mode rst_n }
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { ![tcl::mathop::+ {*}[lmap pattern $skipped { string match $pattern $name }]] } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { ![tcl::mathop::+ {*}[lmap pattern $skipped { string match $pattern $name }]] } {
    lappend outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] input
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] output
  }
}
set port_offsets {}
foreach { name side } $port_cells {
  if { [dict exists $registers $name] } {
    set offset [expr { [lindex [dict get $registers $name] 2] - $mean }]
    lappend port_offsets [list $name $side $offset [expr { abs($offset) }]]
  }
}
set port_offsets [lsort -real -decreasing -index 3 $port_offsets]
set misses {}
foreach entry $port_offsets {
  if { [lindex $entry 3] > $limit } {
    lappend misses $entry
  }
}

# macro clock pins against the mean
# macro clock pins against the mean and against the registers that drive the macro's inputs
set macro_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set clock_pin ""
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin is_register_clock] } {
      set clock_pin $pin
    } elseif { [get_property $pin direction] == "input" } {
      lappend data_pins $pin
    }
  }
  if { $clock_pin == "" } {
    continue
  }
  set middle [expr { ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0 }]
  set launch {}
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $registers $name] } {
      lappend launch [lindex [dict get $registers $name] 2]
    }
  }
  set launch_mean [expr { [llength $launch] ? [tcl::mathop::+ {*}$launch] / [llength $launch] : $middle }]
  lappend macro_lines [format "  %-40s %8.1f %8.1f %6d" [get_full_name $clock_pin] [expr { $middle - $mean }] \
    [expr { $middle - $launch_mean }] [llength $launch]]
}

set lines {}
lappend lines "clock tree of clk at $::env(CLOCK_STAGE), corner $corner, in ps (midway between early and late arrival)"
lappend lines ""
lappend lines [format "%-24s %7s %8s %8s %8s %8s" group registers shortest mean longest spread]
foreach { label values } [list "all registers" $all "always-on" $always_on "switched region" $switched] {
  if { [llength $values] > 0 } {
    lassign [summary $values] n low middle high
    lappend lines [format "%-24s %7d %8.1f %8.1f %8.1f %8.1f" $label $n $low $middle $high [expr { $high - $low }]]
  }
}
set ranked [lsort -real -index 1 [lmap { name times } $registers { list $name [lindex $times 2] }]]
lappend lines ""
lappend lines "earliest and latest registers"
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  lappend lines [format "  %-60s %8.1f" {*}$entry]
}
lappend lines ""
lappend lines [format "port registers: %d, limit %.1f ps from the mean arrival %.1f ps, %d beyond it" \
  [llength $port_offsets] $limit $mean [llength $misses]]
foreach entry [lrange $port_offsets 0 9] {
  lassign $entry name side offset
  lappend lines [format "  %-60s %-6s %8.1f" $name $side $offset]
}
lappend lines ""
lappend lines [format "%-42s %8s %8s %6s" "macro clock pins" "to mean" "to input" "input registers"]
lappend lines {*}$macro_lines
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if { [llength $port_offsets] == 0 } {
  utl::error FLW 803 "no port register found"
}
if { [llength $misses] > 0 } {
  utl::error FLW 804 "[llength $misses] port registers lie over [format %.1f $limit] ps from the mean clock arrival, such as [lindex $misses 0 0]"
}
utl::info FLW 805 [format "clock tree at %s: insertion %.1f to %.1f ps, port registers within %.1f ps" \
  $corner $shortest $longest $limit]
