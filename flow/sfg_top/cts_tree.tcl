# Clock tree set-up

source $::env(LAYOUT_PROCS)

# Price clock wires on M5, where the tree is routed, rather than at the platform's average layer
set_wire_rc -clock -layer M5

# Take the banks off core_clk before the tree is built.
# The tree builder would put them on one macro tree with the tiles, which balances them against the tiles' clock pins rather than the tiles' flops, so cts_banks.tcl gives each tile's banks a branch of their own afterwards.
set ::bank_clocks {}
set banks [get_cells -filter "ref_name == fakeram_256x64" *]
foreach pin [get_pins -of_objects $banks -filter "is_clock"] {
  set net [get_nets -of_objects $pin]
  lappend ::bank_clocks [list [get_full_name $pin] [get_full_name $net]]
  disconnect_pin $net $pin
}
puts "Clock: [llength $::bank_clocks] bank clock pins taken off the tree"

# Build the banks' branches from the low threshold buffers of the tile's own tree and of the top's, so that their delay scales with the corner as the tile's insertion delay does
set ::bank_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Bound the skew among the registers and the tiles' flops, which the tree builder would otherwise spend on timing.
# Put a buffer at least every 60 um of clock wire, because the twelve engine gates along the channel otherwise shared two leaf nets of 120 and 240 um whose slew broke the limit once routed.
set ::env(CTS_ARGS) [list {*}[tree_limit_options -skew 25] -distance_between_buffers 60 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
