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

# Draw cells and signal wires, without fill cells
# Leave out M7 to M9 and their vias, whose supply mesh would cover the tiles, banks and channel at this size.
puts "Writing $::env(IMAGE_PNG)"
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Layers/V6} false} \
  -display_option {{Layers/M7} false} \
  -display_option {{Layers/V7} false} \
  -display_option {{Layers/M8} false} \
  -display_option {{Layers/V8} false} \
  -display_option {{Layers/M9} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
