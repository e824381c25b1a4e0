# sdeq detailed placement

source flow/scripts/load.tcl
check_macros
check_supplies
read_flow_sdc $::env(FLOW_SDC)
check_constraints

# legalize, out of the channels in front of the macros
set_channels hard
detailed_placement
optimize_mirroring
set_channels soft
check_placement -verbose

# Setup repair, with SLVT allowed on critical paths. Repair works down from
# the worst endpoint only (-repair_tns 0): with every violating endpoint in
# the list, 30 moves on the RSSE took minutes and the run did not converge.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -verbose
set_channels hard
detailed_placement
set_channels soft
check_placement -verbose

# report
report_design_area
report_worst_slack -max
report_tns
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  foreach pattern $::env(REPAIR_VT_CELLS) {
    if {[string match $pattern [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "place: %d of %d cells SLVT (%.1f%%)" $slvt $cells $share]
if {$share > $::env(SLVT_MAX_PERCENT)} {
  error "place: SLVT cells exceed $::env(SLVT_MAX_PERCENT)% of the cells"
}

global_connect
check_supplies
check_grid
check_constraints
write_db $::env(OUTPUT)
