set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set row_height 0.27

proc macros_of { master_name {pattern .*} } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [regexp -nocase $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc one_macro { master_name {pattern .*} } {
  set found [macros_of $master_name $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 910 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]
}

# scan flops replace the plain ones before any fence takes its members
source $::env(FLOW_DIR)/scan/swap.tcl

# page buffer banks along the north core edge
set bank_x0 $::env(SQ_BANK_X0)
set channel $::env(SQ_BANK_CHANNEL)
set banks [macros_of fakeram_256x128 {u_pbuf}]
if { [llength $banks] != 8 } {
  utl::error FLW 911 "expected 8 page buffer macros, found [llength $banks]"
}
foreach inst $banks {
  set name [$inst getName]
  if { ![regexp {bank[^0-9]*([0-3])} $name -> bank] } {
    utl::error FLW 912 "no bank number in $name"
  }
  lappend by_bank($bank) $inst
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_y [expr { $core_y0 + $row_height * floor(($core_y1 - $bank_height - $core_y0) / $row_height) }]
for { set bank 0 } { $bank < 4 } { incr bank } {
  set pair [lsort -command {apply {{a b} {
    expr { [regexp -nocase {(^|[^a-z])(hi|high)([^a-z]|$)} [$a getName]]
      - [regexp -nocase {(^|[^a-z])(hi|high)([^a-z]|$)} [$b getName]] }
  }}} $by_bank($bank)]
  set x [expr { $bank_x0 + $bank * (2 * $bank_width + $channel) }]
  put_macro [lindex $pair 0] $x $bank_y R0
  put_macro [lindex $pair 1] [expr { $x + $bank_width }] $bank_y MY
}

# The channels between the pairs carry the banks' pins down to the corridor. Placement leaves
# them to the repair and clock buffers, under soft blockages, when SQ_CHANNEL_BLOCKAGE is 1.
if { $::env(SQ_CHANNEL_BLOCKAGE) } {
  set dbu [$block getDbUnitsPerMicron]
  for { set bank 0 } { $bank < 3 } { incr bank } {
    set x0 [expr { $bank_x0 + $bank * (2 * $bank_width + $channel) + 2 * $bank_width }]
    set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($bank_y * $dbu) }] \
      [expr { round(($x0 + $channel) * $dbu) }] [expr { round($core_y1 * $dbu) }]]
    $blockage setSoft
  }
  utl::info FLW 914 "bank channels: soft placement blockages over the three channels"
}

# map and pool macros in the south-east corner, tags and entries facing across one channel
set pool [one_macro fakeram7_256x32]
set entries [one_macro fakeram_256x64]
set tags [one_macro fakeram7_256x34]
set pool_x [expr { $core_x1 - 2.0 - [lindex [size_of $pool] 0] }]
set entries_x [expr { $pool_x - 10.0 - [lindex [size_of $entries] 0] }]
set tags_x [expr { $entries_x - $channel - [lindex [size_of $tags] 0] }]
put_macro $pool $pool_x $core_y0 R0
put_macro $entries $entries_x $core_y0 R0
put_macro $tags $tags_x $core_y0 MY

# switched region against the south edge, staging buffer west and reorder buffer east; it spans
# x 100 to 240 um, so that the bump sites at x 125 and 225 um feed VDD_SW
set region_x0 100.0
set region_x1 [expr { min(240.0, $tags_x - 8.0) }]
set staging [one_macro fakeram7_64x256 {stag}]
set reorder [one_macro fakeram7_64x256 {reord}]
lassign [size_of $staging] buffer_width buffer_height
put_macro $staging $region_x0 $core_y0 MY
put_macro $reorder [expr { $region_x1 - $buffer_width }] $core_y0 R0
set region_y1 [expr { $core_y0 + $row_height * ceil(($buffer_height + $::env(MACRO_ROWS_HALO_Y)) / $row_height) }]

proc fence { name x0 y0 x1 y1 pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      set master [$inst getMaster]
      if { [$master getType] != "BLOCK" } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      }
    }
  }
  utl::info FLW 913 [format "%s: %d cells, %.0f um2 of cells in %.2f x %.2f um" \
    $name [llength [$group getInsts]] $area [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
}

# The switched region reaches half the core margin below the first row, so that its bottom rails
# keep their vias while its straps stay inside the die.
fence sw_region $region_x0 [expr { $core_y0 / 2.0 }] $region_x1 $region_y1 {^u_spill_refill[./]}

# clamp band in always-on rows along the region's north boundary
set clamp_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {^u_iso[./]} [$inst getName]] } {
    set master [$inst getMaster]
    set clamp_area [expr { $clamp_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set band_rows [expr { max(2, int(ceil($clamp_area / $::env(SQ_CLAMP_BAND_DENSITY) \
  / ($region_x1 - $region_x0) / $row_height))) }]
set band_y1 [expr { $region_y1 + $band_rows * $row_height }]
fence clamp_band $region_x0 $region_y1 $region_x1 $band_y1 {^u_iso[./]}

# Placement may fill the corridor between the clamp band and the bank row to SQ_CORRIDOR_DENSITY
# percent at most (100: no limit).
if { $::env(SQ_CORRIDOR_DENSITY) < 100 } {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($bank_x0 * $dbu) }] [expr { round($band_y1 * $dbu) }] \
    [expr { round(($bank_x0 + 4 * (2 * $bank_width) + 3 * $channel) * $dbu) }] [expr { round($bank_y * $dbu) }]]
  $blockage setMaxDensity $::env(SQ_CORRIDOR_DENSITY)
  $blockage setSoft
  utl::info FLW 915 "corridor: placement up to $::env(SQ_CORRIDOR_DENSITY)% between the clamp band and the bank row"
}

source $::env(FLOW_DIR)/power/isolation_hold.tcl
