# Check the spliced ECO route and write the routed database

source flow/scripts/load.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

check_antennas -report_file $::env(REPORT_DIR)/droute_antennas.txt
if {![design_is_routed]} {
  error "eco route: nets are left unrouted"
}
report_design_area
global_connect
check_supplies
write_db $::env(OUTPUT)
