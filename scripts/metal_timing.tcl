# Timing of the window-start flag at one corner

set corner $::env(LAYOUT_STAGE)
set group $::env(FLAG_GROUP)
set report $::env(LAYOUT_OUT)/flag_timing_$corner.txt

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Extract at this corner and time the built tree
set spef $report.spef
extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# D path of the flag's register and its path to the port
set flop [get_cells ${group}_ff0]
if {![llength $flop]} {
  puts "Flag timing: FAIL no cell ${group}_ff0"
  exit 1
}
set stream [open $report w]
puts $stream "Flag timing, $corner corner, [file tail $::env(LAYOUT_SDC)]"
foreach {label kind} {setup max hold min} {
  set d_path [lindex [find_timing_paths -to [get_pins ${group}_ff0/D] -path_delay $kind] 0]
  set port_path [lindex [find_timing_paths -from [get_pins ${group}_ff0/CLK] -to [get_ports {out_data[15]}] -path_delay $kind] 0]
  foreach {name path} [list "D path" $d_path "port path" $port_path] {
    if {$path eq ""} {
      puts "Flag timing: FAIL no $label $name"
      exit 1
    }
    set line [format "%-9s %-6s slack %8.1f ps, from %s" $name $label [expr {[get_property $path slack]}] \
      [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $stream $line
  }
}
report_checks -to [get_pins ${group}_ff0/D] -path_delay min_max -fields {slew cap input_pins} > $report.paths
report_checks -from [get_pins ${group}_ff0/CLK] -to [get_ports {out_data[15]}] -path_delay min_max >> $report.paths
close $stream
