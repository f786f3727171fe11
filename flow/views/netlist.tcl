read_db $::env(FINAL_RESULTS)/6_final.odb
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vdd_switched [$block findNet VDD_SW]
set vss [$block findNet VSS]

# supplies as the database connects them
# Cells of the switched group or unit must sit on VDD_SW. Others there were placed in the
# region by the flow and are counted apart.
set counts [dict create VDD 0 VDD_SW 0 unit 0 group 0 placed 0]
set faults {}
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  set ground [$inst findITerm VSS]
  if { $power == "NULL" || $ground == "NULL" || [$power getNet] == "NULL" || [$ground getNet] != $vss } {
    lappend faults "[$inst getName] lacks VDD or VSS"
    continue
  }
  set net [$power getNet]
  set group [$inst getGroup]
  set in_group [expr { $group != "NULL" && [$group getName] == "sw_region" }]
  set in_unit [regexp {^u_spill_refill[./]} [$inst getName]]
  if { $net == $vdd_switched } {
    dict incr counts VDD_SW
    if { $in_unit } {
      dict incr counts unit
    } elseif { $in_group } {
      dict incr counts group
    } else {
      dict incr counts placed
    }
  } elseif { $net == $vdd } {
    dict incr counts VDD
    if { $in_unit || $in_group } {
      lappend faults "[$inst getName] of the switched region is on VDD"
    }
  } else {
    lappend faults "[$inst getName] has its VDD pin on [$net getName]"
  }
}
if { [llength $faults] > 0 } {
  utl::error FLW 910 "[llength $faults] supply faults, such as [lindex $faults 0]"
}
utl::info FLW 911 [format "supplies: %d cells on VDD, %d on VDD_SW (%d of u_spill_refill, %d more of the group, %d placed in the region)" \
  [dict get $counts VDD] [dict get $counts VDD_SW] [dict get $counts unit] [dict get $counts group] [dict get $counts placed]]

# taps, fill and decap have supply pins alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] in { POWER GROUND } ? [continue] : 1 } }]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_DIR)/dakara_sq.v

source $::env(FLOW_DIR)/views/supply_pins.tcl
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_DIR)/dakara_sq_pg.v
