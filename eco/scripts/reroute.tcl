# Detailed route of the patched database: every signal and clock net again
#
# The patch leaves the nets that it touched open and their global route
# updated. Here every other net's wires go as well, and the router lays the
# whole block again from the guides, as the release's own detailed route did.
# Two partial routes were given up: in the patched database around the
# released wires, the router stopped with DRT-1231 (a pin with no access
# point) on a net that the patch had not touched (runs/37 and runs/38); and
# around released wires held as special wires in a scratch design, it kept no
# end-of-line or corner spacing to them and left hundreds of markers that
# repair rounds did not clear (runs/42).

source flow/scripts/load.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

# Each net that is to carry wires needs a guide; a net without one stops the
# stage before its wires go.
set destroyed 0
set open 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  } else {
    incr open
  }
}
if {[llength $unguided]} {
  error "eco reroute: [llength $unguided] nets with pins and no guide, such as [lrange $unguided 0 4]"
}
puts "eco reroute: $destroyed nets' wires taken off, $open nets open from the patch"
set file [open $::env(REPORT_DIR)/reroute.txt w]
puts $file "nets rerouted [expr {$destroyed + $open}]"
puts $file "nets whose released wires were taken off $destroyed"
puts $file "nets left open by the patch $open"
close $file

# as the release's detailed route: at most 30 iterations, so that a route
# that does not converge still leaves markers to read
detailed_route -droute_end_iter 30 \
  -output_drc $::env(REPORT_DIR)/reroute_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/droute_antennas.txt
if {![design_is_routed]} {
  error "eco reroute: nets are left unrouted"
}
set markers 0
if {[file exists $::env(REPORT_DIR)/reroute_drc.rpt]} {
  set report [open $::env(REPORT_DIR)/reroute_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "eco reroute: $markers router markers"
if {$markers} {
  write_db [file rootname $::env(OUTPUT)]_markers.odb
  error "eco reroute: $markers router markers left (see $::env(REPORT_DIR)/reroute_drc.rpt)"
}

report_design_area
global_connect
check_supplies
write_db $::env(OUTPUT)
