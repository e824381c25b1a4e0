# sdeq timing view at one corner

source flow/scripts/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner a session: with two loaded, the fast view would get the slow
# corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The view's SDC has no set_driving_cell, which the model would count into
# every arc, and no set_load. The model sets the loads aside, but a load read
# with the SPEF stays in the reduced wires and was counted twice.
set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(OUTPUT)
puts "timing model: $::env(OUTPUT) written"
