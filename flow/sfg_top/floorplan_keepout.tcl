# Keep-outs beside the macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Block the pin gap between each bank and its tile, where only the M4 bank wires run
set gaps 0
foreach bank [$block getInsts] {
  if {![regexp {^u_(frame0|frame1|resid|sub0|sub1)_([0-9]+)[./]} [$bank getName] -> kind t]} {
    continue
  }
  set tile [$block findInst u_tile_$t]
  set bank_box [$bank getBBox]
  set tile_box [$tile getBBox]
  if {[$bank_box xMax] <= [$tile_box xMin]} {
    set x1 [$bank_box xMax]
    set x2 [$tile_box xMin]
  } else {
    set x1 [$tile_box xMax]
    set x2 [$bank_box xMin]
  }
  odb::dbBlockage_create $block $x1 [$bank_box yMin] $x2 [$bank_box yMax]
  incr gaps
}
utl::info FLW 20 "Blocked $gaps pin gaps."

# Block rows too short for a tap and remove what the tap step put there
set min_width [expr {round($::env(MIN_ROW_WIDTH) * $dbu)}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $min_width} {
    continue
  }
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] getType] == "CORE_WELLTAP" && [$inst_box yMin] == [$box yMin] \
        && [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr short_rows
}
utl::info FLW 21 "Blocked $short_rows rows shorter than $::env(MIN_ROW_WIDTH) um."
