# ============================================================================
# instance_list.tcl  Instances of one stage database, by name and cell
# ============================================================================
#
# openroad -exit -no_init scripts/instance_list.tcl, with LIST_DB the stage
# database and LIST_OUT the list to write: one line 'name<TAB>cell' an
# instance, closed by a line 'END count'. scripts/cell_kinds.py compares
# these lists between stages.

foreach name {LIST_DB LIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "instance_list: $name is not set"
    exit 1
  }
}
if {![file exists $::env(LIST_DB)]} {
  puts "instance_list: no database '$::env(LIST_DB)'"
  exit 1
}
read_db $::env(LIST_DB)
set block [ord::get_db_block]

set list [open $::env(LIST_OUT).part w]
set count 0
foreach inst [$block getInsts] {
  puts $list "[$inst getName]\t[[$inst getMaster] getName]"
  incr count
}
puts $list "END $count"
close $list
file rename -force $::env(LIST_OUT).part $::env(LIST_OUT)
puts "instance_list: $count instances of $::env(LIST_DB)"
