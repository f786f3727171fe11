set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro { fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# display settings take effect only inside the viewer, so the drawing runs there
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # the switched region's cells and the clamp band stand out
  select -type Inst -name {u_spill_refill.*} -highlight 1
  select -type Inst -name {u_iso.*} -highlight 3

  # and the cells of a change, where its patterns are given
  if { [info exists ::env(LAYOUT_MARKS)] } {
    foreach pattern $::env(LAYOUT_MARKS) {
      select -type Inst -name $pattern -highlight 5
    }
  }
  gui::clear_selections

  gui::fit
  save_image -width 900 $::env(LAYOUT_IMAGE)
} false
