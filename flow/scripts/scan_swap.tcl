# sdeq scan replacement

source flow/scripts/load.tcl
check_macros
check_supplies

# scan_replace fails on this platform, so each flop is swapped in the database.
# The chains are stitched after global placement; until then SI is open.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[scan_excluded $name]} {
    lappend kept $name
    continue
  }
  if {[string match SDF* $master]} continue
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "scan: $name ($master) has no scan twin"
  }

  # rebuild the flop as its twin under the same name
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}.scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# the excluded stages must exist, and be all that stays plain
foreach pattern $::env(SCAN_EXCLUDE) {
  if {![llength [lsearch -all -glob $kept $pattern]]} {
    error "scan: no flop matches the exclusion $pattern"
  }
}
puts "scan: $swapped flops swapped to scan twins, [llength $kept] kept plain:"
foreach name [lsort $kept] {
  puts "  $name"
}

global_connect
check_supplies
write_db $::env(OUTPUT)
