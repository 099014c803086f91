# Layout picture from a DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show the cells, SRAMs and pins without the supply straps
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
puts "flow: wrote $::env(FLOW_IMAGE)"
