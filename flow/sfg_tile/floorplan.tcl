# Engine tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Bank slots beside the tile, as the bottom edge of each macro above the tile's origin
set bank_slots {
  frame0 {west 86.976}
  frame1 {west 43.776}
  resid  {west 0.576}
  sub0   {east 43.776}
  sub1   {east 0.576}
}

# Tile port suffixes and the macro pins that they face
set bank_pins {
  rdata rd_out
  wdata wd_in
  addr  addr_in
  we    we_in
  ce    ce_in
}

# Read the macro's pin centres from its own view
set lef_file $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
set stream [open $lef_file]
set macro_pin_y [dict create]
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+)} $line -> y0 y1]} {
    dict set macro_pin_y $pin [expr {($y0 + $y1) / 2.0}]
    set pin ""
  }
}
close $stream

# Collect every port, so that each one is placed exactly once
set unplaced [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set unplaced $name 1
}

proc pin_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return ""
}

# Place each bank group on M4, level with the macro pin that it faces
set pin_length 0.216
foreach {bank slot} $bank_slots {
  lassign $slot edge base
  set x [expr {$edge eq "west" ? 0.0 : $width}]
  foreach {suffix macro_pin} $bank_pins {
    foreach name [lsort -dictionary [dict keys $unplaced ${bank}_${suffix}*]] {
      set index [pin_index $name]
      set macro_name [expr {$index eq "" ? $macro_pin : "$macro_pin\[$index\]"}]
      set y [expr {$base + [dict get $macro_pin_y $macro_name]}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
      dict unset unplaced $name
    }
  }
}

# Group the north edge pins from west to east
set north_groups {
  {ld_*}
  {cmd_* cfg_*}
  {core_rst test_mode scan_en core_clk}
  {scan_in* scan_out*}
  {res_*}
}
set north_pins {}
foreach group $north_groups {
  foreach pattern $group {
    foreach name [lsort -dictionary [dict keys $unplaced $pattern]] {
      lappend north_pins $name
      dict unset unplaced $name
    }
  }
}

# Spread them evenly on M5 tracks, clear of the corners
set track 0.048
set margin 1.2
set pitch [expr {floor(($width - 2 * $margin) / [llength $north_pins] / $track) * $track}]
if {$pitch < 2 * $track} {
  error "north edge too short for [llength $north_pins] pins"
}
set x [expr {$margin + 0.012}]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $height] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

if {[dict size $unplaced] > 0} {
  error "ports without a place on the tile edge: [dict keys $unplaced]"
}
puts "Placed [llength $north_pins] pins on the north edge at a pitch of $pitch um"
