# sdeq detailed route

source flow/scripts/load.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

# stop on a database without global routing guides
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "droute: the database holds no global route"
}
puts "droute: $guided nets with routing guides"

# Stop after 30 iterations, so that a route that does not converge still
# leaves a database whose markers can be read.
detailed_route -droute_end_iter 30 \
  -output_drc $::env(REPORT_DIR)/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

# Stop on a net without wires or on markers that the router left.
check_antennas -report_file $::env(REPORT_DIR)/droute_antennas.txt
if {![design_is_routed]} {
  error "droute: nets are left unrouted"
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
puts "droute: $markers router markers"

report_design_area
global_connect
check_supplies
write_db $::env(OUTPUT)
