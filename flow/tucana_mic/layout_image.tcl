# ============================================================================
# layout_image.tcl  Instance table and picture of the placed top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/5_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set table $build/reports/5_place_instances.txt
set handle [open $table w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle

exec $::env(PYTHON_EXE) flow/tucana_mic/layout_image.py $table $build/reports/5_place.png
