# supply connections
# The switched rules come first, because the first rule that fits a pin decides its net.
add_global_connection -net VDD_SW -inst_pattern {^u_spill_refill[./].*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -region sw_region -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region sw_region -power VDD_SW -ground VSS

# one pattern for both domains, so that a 16 um bump pad always covers an M8 and an M9 strap of each net
# M3 runs the same way as M5, so its straps lie right under M5 pairs and join them where they overlap.
# That via stack is split at M4 into short pieces, since the deck allows M4 at most 0.48 um across.
# The cut pitches on V6 and V8 keep the sign-off deck's via spacing, which pdngen's own arrays break.
# The switched grid's M8 and M9 straps continue the core's lines, so that its VSS straps can be
# joined to the core's across the gap at the region's edge (post_grid.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set region_box [lindex [[$block findRegion sw_region] getBoundaries] 0]
set top_pitch $::env(SQ_TOP_PITCH)
set top_offset(core_grid,x) 3.0
set top_offset(core_grid,y) 3.0
foreach { axis core_min region_min } [list x [$core_box xMin] [$region_box xMin] y [$core_box yMin] [$region_box yMin]] {
  set shift [expr { 3.0 + double($core_min - $region_min) / $dbu }]
  set top_offset(switched_grid,$axis) [expr { $shift - $top_pitch * floor($shift / $top_pitch) }]
}

foreach { grid domain } { core_grid CORE switched_grid SW } {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M3 -width 0.09 -spacing 0.102 -pitch $::env(SQ_M3_PITCH) -offset 0.315
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(SQ_M6_PITCH) -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.448 -pitch $::env(SQ_M7_PITCH) -offset 2.0
  add_pdn_stripe -grid $grid -layer M8 -width $::env(SQ_TOP_WIDTH) \
    -spacing [expr { $top_pitch / 2.0 - $::env(SQ_TOP_WIDTH) }] -pitch $top_pitch -offset $top_offset($grid,y)
  add_pdn_stripe -grid $grid -layer M9 -width $::env(SQ_TOP_WIDTH) \
    -spacing [expr { $top_pitch / 2.0 - $::env(SQ_TOP_WIDTH) }] -pitch $top_pitch -offset $top_offset($grid,x)
  add_pdn_connect -grid $grid -layers { M1 M2 }
  add_pdn_connect -grid $grid -layers { M2 M3 }
  add_pdn_connect -grid $grid -layers { M2 M5 }
  add_pdn_connect -grid $grid -layers { M3 M5 } -split_cuts { M4 0.192 }
  add_pdn_connect -grid $grid -layers { M5 M6 }
  add_pdn_connect -grid $grid -layers { M6 M7 } -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers { M7 M8 }
  add_pdn_connect -grid $grid -layers { M8 M9 } -cut_pitch 0.114
}

# macro power pins on M4 join the M5 straps that cross them
# A macro narrower than two core M5 pitches meets only one or two straps of each net, which
# left 8 mV of drop inside the pool macro's own pins, so narrow macros get straps of their own.
set narrow_width [expr { round(2 * 5.4 * $dbu) }]
set core_masters {}
set narrow_masters {}
set switched_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  if { [regexp {^u_spill_refill[./]} [$inst getName]] } {
    lappend switched_masters [$master getName]
  } elseif { [$master getWidth] < $narrow_width } {
    lappend narrow_masters [$master getName]
  } else {
    lappend core_masters [$master getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name core_macros -voltage_domains CORE -macro -cells [lsort -unique $core_masters] -halo $halo
add_pdn_connect -grid core_macros -layers { M4 M5 }
if { [llength $narrow_masters] > 0 } {
  define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells [lsort -unique $narrow_masters] -halo $halo
  add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid narrow_macros -layers { M4 M5 }
  add_pdn_connect -grid narrow_macros -layers { M5 M6 }
}
define_pdn_grid -name switched_macros -voltage_domains SW -macro -cells [lsort -unique $switched_masters] -halo $halo
add_pdn_connect -grid switched_macros -layers { M4 M5 }
