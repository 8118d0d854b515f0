# Layout picture of a routed level

set platform $::env(PLATFORM_DIR)

# Read the kit's views and the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(IMAGE_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, wires and the grid, without fill cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

puts "Writing $::env(IMAGE_PNG)"
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
