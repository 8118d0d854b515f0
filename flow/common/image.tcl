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

# Draw cells, wires and the grid, without fill cells
puts "Writing $::env(IMAGE_PNG)"
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
