# Detailed route of the ECO

source flow/scripts/load.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

# Route every signal net again on its global-route guides. Routed around the
# released wires, the router stopped 43 minutes in with DRT-1231 (a pin with
# no access point) on a net that the patch had not touched.
set destroyed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]]} {
    incr guided
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if {!$guided} {
  error "eco route: the database holds no global route"
}
puts "eco route: wires of $destroyed nets removed, $guided nets with routing guides"

detailed_route -droute_end_iter 30 \
  -output_drc $::env(REPORT_DIR)/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/droute_antennas.txt
if {![design_is_routed]} {
  error "eco route: nets are left unrouted"
}
set markers 0
if {[file exists $::env(REPORT_DIR)/droute_drc.rpt]} {
  set report [open $::env(REPORT_DIR)/droute_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "eco route: $markers router markers"
if {$markers} {
  error "eco route: $markers router markers left"
}

report_design_area
global_connect
check_supplies
write_db $::env(OUTPUT)
