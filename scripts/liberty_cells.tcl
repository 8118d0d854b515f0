# Liberty cells of a layout's masters

# Stop where a master of the layout has no Liberty cell loaded, because the timer leaves every path through such a cell out without a word
proc require_liberty_cells {} {
  set missing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {![dict exists $missing $name]} {
      dict set missing $name [expr {[llength [get_lib_cells -quiet */$name]] == 0 ? 0 : -1}]
    }
    if {[dict get $missing $name] >= 0} {
      dict incr missing $name
    }
  }
  set names {}
  set count 0
  dict for {name instances} $missing {
    if {$instances > 0} {
      lappend names $name
      incr count $instances
    }
  }
  if {[llength $names]} {
    error "$count instances of [llength $names] masters have no Liberty cell loaded: [lrange [lsort $names] 0 9]"
  }
  puts "Liberty: every master of the layout has a Liberty cell"
}
