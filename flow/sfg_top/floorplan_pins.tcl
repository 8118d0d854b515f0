# Port sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set middle_x [expr {$die_w / 2.0}]
set middle_y [expr {$die_h / 2.0}]

# Give each pin of a group two tracks of edge and centre the group on the channel
proc channel_span {middle_y count pitch} {
  set half [expr {$count * 2 * $pitch / 2.0 + 2.0}]
  return [format "%.3f-%.3f" [expr {$middle_y - $half}] [expr {$middle_y + $half}]]
}

# Input stream on the west edge
set input_stream [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}]
set_io_pin_constraint -pin_names $input_stream -region left:[channel_span $middle_y [llength $input_stream] 0.048]
set_io_pin_constraint -pin_names [get_ports {s_axis_tdata[*]}] -group -order

# Output stream on the east edge
set output_stream [get_ports {out_valid out_data[*] out_last}]
set_io_pin_constraint -pin_names $output_stream -region right:[channel_span $middle_y [llength $output_stream] 0.048]
set_io_pin_constraint -pin_names [get_ports {out_data[*]}] -group -order

# Clock at the middle of the north edge, above the bank columns that stand back to back
place_pin -pin_name core_clk -layer M5 -location [list $middle_x $die_h] -force_to_die_boundary

# Reset and ring on the north edge above the west end of the channel
set ring_ports [get_ports {core_rst_n ring_*}]
set_io_pin_constraint -pin_names $ring_ports -region top:2-[expr {$middle_x / 3.0}]

# Test ports on the south edge
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] -region bottom:*
