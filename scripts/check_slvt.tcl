# ============================================================================
# check_slvt.tcl  Share of SLVT standard cells in one level
# ============================================================================
#
# openroad -exit -no_init scripts/check_slvt.tcl, with CHECK_DB the level's
# database. Fill, decap, taps and macros are not counted.

# Target of the specification
set limit_percent 32.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "slvt: no database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
  puts "FAIL slvt"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by threshold flavour
# ----------------------------------------------------------------------------
set counts   [dict create L 0 R 0 SL 0]
set unknown  {}
set physical 0
set macros   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set level [$block getName]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "slvt: %-10s %-5s %7d cells" $level $name [dict get $counts $flavour]]
}
puts [format "slvt: %-10s not counted: %d fill, decap and tap cells, %d macros" $level $physical $macros]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed 0
foreach name [lsort -unique $unknown] {
  puts "slvt: $level cell type $name has no ASAP7 threshold flavour"
  set failed 1
}
if {$cells == 0} {
  puts "slvt: $level has no standard cells"
  puts "FAIL slvt"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit_percent ? "within" : "over"}]
puts [format "slvt: %-10s SLVT share %.2f%% of %d cells, limit %.0f%%, %s" $level $share $cells $limit_percent $verdict]
if {$share > $limit_percent} {
  set failed 1
}
if {$failed} {
  puts "FAIL slvt"
  exit 1
}
puts "PASS slvt"
