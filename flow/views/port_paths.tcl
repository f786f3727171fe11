# Every data port's paths, timed on the flat routed design (SIDE flat) or on the Liberty model instanced
# in a wrapper (SIDE model), from zero port delays on the register clocks.
set side $::env(SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

if { $side == "flat" } {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(FINAL_RESULTS)/6_final.odb
  read_spef $views/dakara_sq_$corner.spef

  # the model's constraints without the port delays
  set stream [open $views/sdc/func_model_$corner.sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept [lmap line $lines { expr { [regexp {^set_(input|output)_delay } $line] ? [continue] : $line } }]
  set sdc_file $views/compare/flat_$corner.sdc
  set stream [open $sdc_file w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $sdc_file
  unset_case_analysis [get_ports { test_mode scan_en }]
} else {
  read_liberty $views/dakara_sq_$corner.lib

  # wrapper with the block's ports, from its netlist
  set stream [open $views/dakara_sq.v]
  set text [read $stream]
  close $stream
  set declarations [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\w+);$} $text]
  set stream [open $views/compare/wrapper.v w]
  puts $stream "module wrapper ([join [lmap { line direction range name } $declarations { set name }] {, }]);"
  foreach { line direction range name } $declarations {
    puts $stream $line
  }
  puts $stream "  dakara_sq u_block ([join [lmap { line direction range name } $declarations { string cat .$name ($name) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $views/compare/wrapper.v
  link_design wrapper
  create_clock -name clk -period 938 [get_ports clk]
  create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]

  # The model's delay arcs are nominal, so the top's on-chip variation applies to them as to any cell.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}

set jtag [get_ports { jtag_tms jtag_tdi jtag_trst_n jtag_tdo }]
set_input_delay 0 -clock jtag_tck [get_ports { jtag_tms jtag_tdi jtag_trst_n }]
set_output_delay 0 -clock jtag_tck [get_ports jtag_tdo]
set core_inputs [lmap port [all_inputs] { expr { [get_name $port] in { clk jtag_tck jtag_tms jtag_tdi jtag_trst_n } ? [continue] : $port } }]
set core_outputs [lmap port [all_outputs] { expr { [get_name $port] == "jtag_tdo" ? [continue] : $port } }]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs

# worst setup (max) and hold (min) slack through every data port, in ps
set report_file $views/compare/${side}_$corner.rpt
set stream [open $report_file w]
foreach object [concat [all_inputs] [all_outputs]] {
  set name [get_name $object]
  if { $name in { clk jtag_tck } } {
    continue
  }
  set slacks [lmap delay { max min } {
    set slack [get_property $object slack_$delay]
    expr { abs($slack) > 1e20 ? "none" : [format %.1f $slack] }
  }]
  puts $stream [format "%-16s %10s %10s" $name {*}$slacks]
}
close $stream
