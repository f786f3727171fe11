set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

# cell and macro area
# scan flops replace every DFFHQN after the floorplan, so each is counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
  } elseif { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_.*)$} $name -> drive flavour] } {
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if { $scan_master == "NULL" } {
      utl::error FLW 901 "no scan twin for $name"
    }
    set cell_area [expr { $cell_area + [master_area $scan_master] }]
    incr flops
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]

# frozen outline
# The die was sized once from the netlist frozen with the RTL, at 52% and 2:1 (see the
# specification's Sizes and margins), and stays fixed so that the pins and bump sites hold.
set margin $::env(SQ_CORE_MARGIN)
set die_width $::env(SQ_DIE_WIDTH)
set die_height $::env(SQ_DIE_HEIGHT)
set rows [expr { int(floor(($die_height - 2 * $margin) / $row_height + 1e-6)) }]
set sites [expr { int(floor(($die_width - 2 * $margin) / $site_width + 1e-6)) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]
set tap_total [expr { $rows * (ceil($core_width / 25.0) + 2) * $tap_area }]
set utilization [expr { 100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height) }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "outline: cells %.0f um2 (%d flops at scan size), macros %.0f um2, taps %.0f um2" \
  $cell_area $flops $macro_area $tap_total]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, netlist at %.1f%%" \
  $core_width $core_height $die_width $die_height $utilization]

# region outputs are held before the floorplan's first repair
source $::env(FLOW_DIR)/power/isolation_hold.tcl
