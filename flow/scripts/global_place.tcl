# sdeq global placement

source flow/scripts/load.tcl
check_macros
check_supplies
read_flow_sdc $::env(FLOW_SDC)

# SLVT is left for timing repair after placement
set_dont_use $::env(REPAIR_VT_CELLS)

# Target density: the cells' share of the free rows, with a margin. Rows
# in the channels in front of the macros are not counted as free.
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set row_area [expr {$row_area - double([$box getDX]) * [$box getDY]}]
}
set density [expr {min(0.95, $cell_area / $row_area + $::env(DENSITY_MARGIN))}]
puts [format "place: cells fill %.1f%% of the free rows, density %.3f" \
        [expr {100 * $cell_area / $row_area}] $density]

set_channels hard
global_placement -timing_driven -density $density

# stitch the chains now that the flops have places
source flow/scripts/scan_stitch.tcl
check_constraints

# port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)
estimate_parasitics -placement
repair_design
report_design_area
report_worst_slack -max

# Legalize once, out of the channels, so that the floorplan check and the
# early sign-off see legal places; detailed placement repeats it after repair.
set_channels hard
detailed_placement
set_channels soft
check_placement -verbose

global_connect
check_supplies
write_db $::env(OUTPUT)
