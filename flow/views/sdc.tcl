set mode $::env(MODE)
set corners { slow fast }
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FINAL_RESULTS)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/dakara_sq_$corner.spef
}

# the mode's constraints as sign-off reads them, from the project's root
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source constraints/$mode.sdc
write_sdc -digits 6 $::env(VIEWS_DIR)/sdc/$mode.sdc

# own comment in place of the writer's, and the driving cell found by name in any corner's library
set reference {}
foreach { clock setting } [list clk $clk_outside jtag_tck $tck_outside] {
  set at [lsearch $setting -reference_pin]
  if { $at < 0 } {
    utl::error FLW 920 "the port budgets of $clock count from no register: is the clock tree built?"
  }
  lappend reference "$clock at [get_full_name [lindex $setting $at+1]]"
}
set sdc_file $::env(VIEWS_DIR)/sdc/$mode.sdc
set stream [open $sdc_file]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set kept [list \
  "# mode $mode of dakara_sq, written by flow/views/sdc.tcl from constraints/$mode.sdc on the final database" \
  "# Port budgets count from the clock arrival at one register, the one nearest the mean arrival of its" \
  "# clock at the slow and the fast corner (-reference_pin): [join $reference {, }]."]
foreach line $lines {
  if { ![string match "#*" $line] } {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    lappend kept $line
  }
}
set stream [open $sdc_file w]
puts $stream [join $kept "\n"]
close $stream
