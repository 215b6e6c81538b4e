set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# NEW CELLS
# The ECO's cells are highlighted by name: its gates and repeaters carry the
# eco1 prefix, and its flops keep the register names of the patched RTL.
set new_cells 0
foreach pattern $::env(PICTURE_NEW) {
  incr new_cells [select -type Inst -name $pattern -highlight 0]
}
puts "picture: $new_cells new cells marked"
if {$new_cells == 0} {
  error "no new cell matches $::env(PICTURE_NEW)"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image -width 800 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PICTURE_PNG)
exit
