# Supply pins of the block on M9, one square of strap width on each bump feed point that the
# sign-off configuration lists under [power].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(SIGNOFF_CONFIG)]
set config [read $stream]
close $stream

set supply_pins 0
foreach { line net points } [regexp -all -inline -line {^sources\.(\w+) = \[(.*)\]$} $config] {
  set supply [$block findNet $net]
  if { $supply == "NULL" } {
    utl::error FLW 901 "the sign-off configuration feeds $net, which the database lacks"
  }
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setIoType INOUT
  $bterm setSigType [$supply getSigType]
  foreach { point layer_name x y } [regexp -all -inline {\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\]} $points] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set px [expr { round($x * $dbu) }]
    set py [expr { round($y * $dbu) }]

    # the strap under the point
    set strap ""
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        if { [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax] } {
          set strap $box
          break
        }
      }
      if { $strap != "" } {
        break
      }
    }
    if { $strap == "" } {
      utl::error FLW 902 "no $layer_name strap of $net under the feed point ($x, $y)"
    }

    set half [expr { min([$strap getDX], [$strap getDY]) / 2 }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { $px - $half }] [expr { $py - $half }] \
      [expr { $px + $half }] [expr { $py + $half }]
    $bpin setPlacementStatus FIRM
    incr supply_pins
  }
}
if { $supply_pins == 0 } {
  utl::error FLW 903 "the sign-off configuration lists no supply feed points"
}
utl::info FLW 904 "supply pins: $supply_pins squares on the bump feed points"
