# sdeq fill, views and extraction

source flow/scripts/load.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

# fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_grid

# Write the database, netlist and DEF before extraction, which drops the
# router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUTPUT)].v

# extract with the platform's rules, and time both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
# time on the extracted wires, not on the extractor's internal copy
read_spef [file rootname $::env(OUTPUT)].spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_begin $::env(REPORT_DIR)/final_paths.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
sta::redirect_file_end
