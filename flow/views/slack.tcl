set corners [expr { [info exists ::env(SLACK_CORNERS)] ? $::env(SLACK_CORNERS) : { slow fast } }]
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
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(SLACK_SDC)

# worst paths of the design and of each interface's ports
set interfaces {
  ingress { in_valid in_qid* in_data* in_ready }
  egress { out_valid out_qid* out_data* out_ready out_qready* }
  axi { axi_* }
  pass-through { pt_in* pt_out* }
  power { pwr_req pwr_ack }
  jtag { jtag_* }
  test { test_mode scan_en scan_in* scan_out* }
  reset { rst_n }
}
set report_file $::env(SLACK_REPORT)
close [open $report_file w]
proc heading { text } {
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
}

foreach corner $corners {
  foreach side { max min } {
    heading "design, $side, $corner"
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 3 -digits 3 >> $report_file
    foreach { interface patterns } $interfaces {
      set inputs [get_ports -quiet -filter "direction == input" $patterns]
      set outputs [get_ports -quiet -filter "direction == output" $patterns]
      if { [llength $inputs] > 0 } {
        heading "$interface inputs, $side, $corner"
        report_checks -from $inputs -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 3 \
          >> $report_file
      }
      if { [llength $outputs] > 0 } {
        heading "$interface outputs, $side, $corner"
        report_checks -to $outputs -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 3 \
          >> $report_file
      }
    }
  }
}
