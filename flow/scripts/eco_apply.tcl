# sdeq ECO, second session: the swaps on the routed database
#
# eco.tcl chose the swaps on extracted wires, and extraction drops the
# router's patches from the database that it reads. The swaps are therefore
# made here, on the routed database as the router wrote it, patches and all.

source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
check_macros

set db [ord::get_db]
if {![file readable $::env(ECO_SWAPS)]} {
  error "eco: cannot read the swap list $::env(ECO_SWAPS)"
}
set list [open $::env(ECO_SWAPS)]
set lines [split [read $list] "\n"]
close $list
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  # split on blanks, not as a Tcl list, which would take the backslashes out
  # of escaped names
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco: cannot read the swap '$line'"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the routed database has no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $old} {
    error "eco: $name is [$master getName] in the routed database, not $old"
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL"} {
    error "eco: no master $new"
  }
  check_same_footprint $master $twin
  $inst swapMaster $twin
  incr count
}
puts "eco: $count swaps made on $::env(INPUT)"

global_connect
check_supplies
write_db $::env(OUTPUT)
