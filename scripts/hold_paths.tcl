# The worst hold paths of each group of hold cells, with the hold cells taken out: the paths as
# the clock tree left them before any padding. Runs in the layout flow's environment with one
# corner in CORNERS, HOLD_STAGE in RESULTS_DIR, HOLD_SPEF (that corner's extracted wires),
# HOLD_ENDS (the .ends file of hold_cells.tcl), HOLD_MODE (func or scan_shift) and HOLD_REPORT.
# The clock nets keep their extracted wires; a data net that taking a hold cell out joins keeps
# the wires that were read for it, which leaves out those of the cells taken out.
set corner [lindex $::env(CORNERS) 0]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set holds {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend holds [$inst getName]
  }
}
if { [llength $holds] > 0 } {
  remove_buffers {*}$holds
}
utl::info FLW 962 "hold paths: [llength $holds] hold cells taken out"

set report [open $::env(HOLD_REPORT) w]
puts $report "# worst hold paths by group, $::env(HOLD_MODE) at $corner, hold cells of $::env(HOLD_STAGE) taken out; written by scripts/hold_paths.tcl"
set channel [open $::env(HOLD_ENDS) r]
while { [gets $channel line] >= 0 } {
  lassign $line group ends
  if { ($::env(HOLD_MODE) == "scan_shift") != ($group == "scan") } {
    continue
  }
  set pins {}
  foreach end $ends {
    if { [string first / $end] >= 0 } {
      lappend pins {*}[get_pins -quiet $end]
    } else {
      lappend pins {*}[get_ports -quiet $end]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 963 "hold paths: no pin of group $group found"
  }
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
  set count [llength $slacks]
  set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
  set sum 0.0
  foreach slack $slacks {
    if { $slack < 0 } {
      set sum [expr { $sum - $slack }]
    }
  }
  puts $report [format "\n## %s: %d ends, %d below zero, worst %.1f ps, median %.1f ps, missing %.0f ps in all" \
    $group $count $negative [lindex $slacks 0] [lindex $slacks [expr { $count / 2 }]] $sum]
  close $report
  report_checks -path_delay min -to $pins -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(HOLD_REPORT)
  set report [open $::env(HOLD_REPORT) a]
}
close $channel
close $report
