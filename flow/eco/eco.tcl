source $::env(SCRIPTS_DIR)/util.tcl

set start [clock seconds]
set_thread_count $::env(NUM_CORES)
set routed $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(SQ_ECO_FROM)

# libraries of both corners, chosen by scene below
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}
read_db $routed/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route/setup.tcl
source $::env(FLOW_DIR)/place/legalize.tcl

# one scene for each mode and corner
# The mode SDCs name their included files from the project root.
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
set scenes {}
foreach mode $::env(SQ_ECO_MODES) {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes [list ${mode}_$corner $mode $corner]
  }
}

proc report_scenes { step } {
  foreach entry $::scenes {
    lassign $entry scene mode corner
    set line [format "eco %-10s %-12s %-5s setup %8.2f %10.2f  hold %8.2f %10.2f" $step $mode $corner \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $::timing_report $line
  }
  puts "eco $step at [expr { [clock seconds] - $::start }] s"
}

set timing_report [open $::env(REPORTS_DIR)/6_eco_timing.rpt w]
puts $timing_report "step mode corner setup_wns setup_tns hold_wns hold_tns (ps)"

# extraction by OpenROAD from a DEF of the database (extract.tcl, tools/README.rst), read for
# every scene; the kit's rules hold one model, so both corners read the same SPEF
# The extraction of the layout tool itself read the worst hold end at FF 7.8 ps above the
# sign-off extraction on release 1.2's database; this one wrote sign-off's SPEF.
proc extract { step } {
  set def $::env(RESULTS_DIR)/6_eco_$step.def
  set spef $::env(RESULTS_DIR)/6_eco_$step.spef
  if { ![info exists ::extracted($step)] } {
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if { [catch { exec $::env(SQ_EXTRACT_EXE) -no_splash -no_init -exit $::env(FLOW_DIR)/eco/extract.tcl \
        > $::env(LOG_DIR)/6_eco_extract_$step.log 2>@1 } message] } {
      utl::error FLW 905 "eco: extraction of $step failed ($message), see 6_eco_extract_$step.log"
    }
    file delete $def
    set ::extracted($step) 1
  }
  foreach entry $::scenes {
    lassign $entry scene mode corner
    read_spef -corner $scene $spef
  }
}

# timing on the global routes and on the extracted routed wires
# The port budgets of each mode are set from the clock arrivals of the extracted tree.
extract routed
foreach mode $::env(SQ_ECO_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
report_scenes route
extract routed
report_scenes extracted

# repair on the extracted wires
remove_fillers
set block [ord::get_db_block]

proc net_state { } {
  set state {}
  foreach net [$::block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# misses on the extracted wires, against zero or, with margins given, against the eco's margins
proc misses { { margins 0 } } {
  set found {}
  foreach entry $::scenes {
    set scene [lindex $entry 0]
    set setup_floor [expr { $margins ? $::env(SQ_ECO_SETUP_MARGIN) : 0 }]
    set hold_floor [expr { $margins ? $::env(SQ_ECO_HOLD_MARGIN) : 0 }]
    if { [worst_slack -max -scene $scene] < $setup_floor } {
      lappend found "$scene setup"
    }
    if { [worst_slack -min -scene $scene] < $hold_floor } {
      lappend found "$scene hold"
    }
  }
  set slews [sta::max_slew_violation_count]
  if { $slews > 0 } {
    report_check_types -max_slew -violators
    lappend found "slew at $slews pins"
  }
  return $found
}

# Placement and the repairs can move logic onto an input port's net beside its buffer. Such a
# port gets a buffer of its own again, at the pin, ahead of every load.
proc buffer_inputs { } {
  set dbu [$::block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if { [llength $loads] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1) / double($dbu) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1) / double($dbu) }]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list $x $y] -buffer_name input_buffer -net_name input_buffered
    incr count
  }
  utl::info FLW 907 "eco: $count input ports buffered again"
}

# one round: repair, legalize the new and resized cells, route their nets again, extract
proc eco_round { round } {
  set before [net_state]
  global_route -start_incremental
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Slew and load are repaired with a margin, once more after the hold buffers, because the new
  # cells' wires are only estimated until they are routed.
  repair_design -slew_margin $::env(SQ_ECO_SLEW_MARGIN) -cap_margin $::env(SQ_ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(SQ_ECO_SETUP_MARGIN) -verbose
  # SQ_ECO_HOLD_OPTIONS (tools/tools.mk) keeps the repair from padding ends that meet the margin.
  repair_timing -hold -hold_margin $::env(SQ_ECO_HOLD_MARGIN) {*}$::env(SQ_ECO_HOLD_OPTIONS) -verbose
  repair_design -slew_margin $::env(SQ_ECO_SLEW_MARGIN) -cap_margin $::env(SQ_ECO_CAP_MARGIN) -verbose
  buffer_inputs
  report_scenes repaired$round

  # Cells that kept their place and size are locked while the new and resized ones are legalized.
  # Locking them before the repairs would bar resizing.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # wires of every net whose pins changed or moved are routed again
  set after [net_state]
  set changed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [dict exists $after $name] && (![dict exists $before $name]
         || [dict get $before $name] != [dict get $after $name]) } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  utl::info FLW 901 "eco round $round: $changed nets to route again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  # The router can stop on pins without access (DRT-1231) of nets that the eco left alone. All
  # signal wires are then taken off and routed again along the kept guides.
  if { [catch { detailed_route {*}$route_args } message] } {
    utl::warn FLW 904 "eco: detailed route stopped ($message), every signal net is routed again"
    foreach net [$::block getNets] {
      if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 902 "eco: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract final$round
  report_scenes final$round
}

# A second round mends what routing the first round's cells moved below the margins.
eco_round 1
set short [misses 1]
if { [llength $short] > 0 } {
  utl::info FLW 906 "eco: after round 1 short of the margins in [join $short {, }]"
  remove_fillers
  eco_round 2
}
set final final[expr { [llength $short] > 0 ? 2 : 1 }]

# Routing a round's cells can detour the wires of setup paths through the congested corridor, so
# ends that the repairs left above the margin miss once extracted. Such ends are mended last by
# threshold-voltage swaps alone on the extracted wires, between cells of one size: no cell moves
# and no wire is routed again, and the layout is extracted once more.
set missed [misses]
if { [llength $missed] > 0 } {
  utl::info FLW 908 "eco: after the rounds missed in [join $missed {, }]; threshold-voltage swaps only"
  repair_timing -setup -setup_margin $::env(SQ_ECO_SETUP_MARGIN) -sequence vt_swap -verbose
  set final footprint
  extract $final
  report_scenes $final
}
close $timing_report
file copy -force $::env(RESULTS_DIR)/6_eco_$final.spef $::env(RESULTS_DIR)/6_eco_final.spef

# a miss left on the extracted wires stops the flow here, not at sign-off
set left [misses]
if { [llength $left] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_missed.odb
  utl::error FLW 903 "eco: slack missed in [join $left {, }]; the database is 6_eco_missed.odb"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $routed/5_route.sdc $::env(RESULTS_DIR)/$name
}
puts "eco done in [expr { [clock seconds] - $start }] s"
