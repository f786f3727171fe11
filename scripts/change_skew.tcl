# Runs in the layout flow's environment, with one corner in CORNERS: the clock arrival at each
# register that the change added, against the register beside which it took its clock leaf and
# against the other sinks of that leaf.
set corner [lindex $::env(CORNERS) 0]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(SQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc arrival { name } {
  set pin [get_pins -quiet "$name/CLK"]
  if { [llength $pin] != 1 } {
    utl::error FLW 810 "change skew: no clock pin on $name"
  }
  expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }
}

set block [ord::get_db_block]
set stream [open $::env(CHANGE_REPORT)]
set lines [split [read $stream] "\n"]
close $stream
set out [open $::env(SKEW_REPORT) w]
puts $out [format "%-44s %-22s %9s %9s %9s %9s %9s" register leaf arrival neighbour skew leaf_min leaf_max]
set count 0
set worst 0.0
foreach line $lines {
  if { ![regexp {^clock (\S+) (\S+) beside (\S+)$} $line -> flop leaf neighbour] } {
    continue
  }
  set own [arrival $flop]
  set other [arrival $neighbour]
  set sinks {}
  foreach iterm [[$block findNet $leaf] getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      if { [[$iterm getMTerm] getName] == "CLK" } {
        lappend sinks [arrival [[$iterm getInst] getName]]
      }
    }
  }
  set sinks [lsort -real $sinks]
  set skew [expr { $own - $other }]
  if { abs($skew) > abs($worst) } {
    set worst $skew
  }
  puts $out [format "%-44s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f" $flop $leaf $own $other $skew \
    [lindex $sinks 0] [lindex $sinks end]]
  incr count
}
if { $count == 0 } {
  utl::error FLW 811 "change skew: the change's report names no added register"
}
puts $out [format "%d registers, largest skew to a neighbour %.1f ps at %s" $count $worst $corner]
close $out
puts [format "change skew: %d registers, largest skew to a neighbour %.1f ps at %s" $count $worst $corner]
