# Pins of the routed 1.0 level

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set def_file $::env(PIN_START_DEF)
if {![file readable $def_file]} {
  error "start layout $def_file is missing"
}

# Read the distance unit of the start layout
set stream [open $def_file]
set def_dbu 0
set pins {}
set in_pins 0
set name ""
set special 0
set layer ""
while {[gets $stream line] >= 0} {
  if {!$in_pins} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }

  # Take each signal pin's layer, box and status
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set special [string match {*+ SPECIAL*} $line]
    set layer ""
    continue
  }
  if {$special || [regexp {^\s*\+ PORT\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x1 y1 x2 y2]} {
    continue
  }
  if {[regexp {^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$} $line -> status x y orient]} {
    if {$orient ne "N" || $layer eq ""} {
      error "pin $name of $def_file has orientation $orient or no layer"
    }
    lappend pins [list $name $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    continue
  }
  error "unread line in the pins of $def_file: $line"
}
close $stream

set dbu [$block getDbUnitsPerMicron]
if {$def_dbu != $dbu} {
  error "start layout has $def_dbu units a micron, the design $dbu"
}

# Replace each pin's shape by the start layout's, and fix it, so that the pin placer keeps it
set placed [dict create]
foreach pin $pins {
  lassign $pin name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "start layout pin $name is not a port of the design"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set placed $name 1
}

# Check that every signal port got its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no pin in $def_file"
  }
}
puts "Placed [dict size $placed] pins as in $def_file"
