source $::env(FLOW_DIR)/power/supplies.tcl

# VSS straps of the switched grid are joined to the core's on M8 and M9 across the gap that
# pdngen leaves at the region's edge, so that the region's ground also draws on the core's bumps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_box [lindex [[$block findRegion sw_region] getBoundaries] 0]
set vss [$block findNet VSS]
set reach [expr { round(12.0 * $dbu) }]
set bridges 0
foreach layer_name { M8 M9 } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set inside {}
  set outside {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $layer || [$box getWireShapeType] != "STRIPE" } {
        continue
      }
      if { [$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
        && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax] } {
        lappend inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $vss ROUTED]
  foreach strap $inside {
    lassign $strap x0 y0 x1 y1
    set horizontal [expr { $x1 - $x0 > $y1 - $y0 }]
    foreach other $outside {
      lassign $other u0 v0 u1 v1
      if { $horizontal && $v0 == $y0 && $v1 == $y1 } {
        set width [expr { $y1 - $y0 }]
        if { $u1 < $x0 && $x0 - $u1 <= $reach } {
          odb::dbSBox_create $swire $layer [expr { $u1 - $width }] $y0 [expr { $x0 + $width }] $y1 STRIPE
          incr bridges
        } elseif { $u0 > $x1 && $u0 - $x1 <= $reach } {
          odb::dbSBox_create $swire $layer [expr { $x1 - $width }] $y0 [expr { $u0 + $width }] $y1 STRIPE
          incr bridges
        }
      } elseif { !$horizontal && $u0 == $x0 && $u1 == $x1 } {
        set width [expr { $x1 - $x0 }]
        if { $v1 < $y0 && $y0 - $v1 <= $reach } {
          odb::dbSBox_create $swire $layer $x0 [expr { $v1 - $width }] $x1 [expr { $y0 + $width }] STRIPE
          incr bridges
        } elseif { $v0 > $y1 && $v0 - $y1 <= $reach } {
          odb::dbSBox_create $swire $layer $x0 [expr { $y1 - $width }] $x1 [expr { $v0 + $width }] STRIPE
          incr bridges
        }
      }
    }
  }
}
if { $bridges == 0 } {
  utl::error FLW 944 "no VSS strap of the switched grid meets one of the core's"
}
utl::info FLW 943 "VSS joined across the switched region's edge by $bridges bridges on M8 and M9"

# each rail must be one piece of metal reaching all its pins
foreach net { VDD VDD_SW VSS } {
  if { ![check_power_grid -net $net -floorplanning -dont_require_terminals] } {
    utl::error FLW 942 "$net is not one connected grid"
  }
}
