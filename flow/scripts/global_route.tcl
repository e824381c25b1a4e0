# sdeq global route

source flow/scripts/load.tcl
check_macros
check_supplies
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
check_constraints

# route with the platform's share of each layer kept back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_ADJUSTMENT)
set_layers
pin_access

# Route by resistance as well as congestion. On the clock tree database of
# run 09 this took the worst slack on the routed estimate from -141.3 to
# -113.5 ps, where pushing wires off M2 to M4 by larger adjustments made it
# -345.1 ps.
global_route -congestion_iterations 100 -resistance_aware -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed estimate, then route the changed nets again. The
# clock tree stage did the bulk of the repair, and each iteration here is
# slower, so both repairs are bounded. In the clock tree stage, hold repair
# spent about 700 of its iterations on the 10 ps margin of one scan input.
# The setup loop runs without pessimism removal, as in the clock tree stage.
global_route -start_incremental
repair_design
sta::set_crpr_enabled 0
repair_timing -setup -repair_tns 0 -max_iterations 400 -verbose
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations 800 -verbose
set_channels hard
detailed_placement
set_channels soft
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_begin $::env(REPORT_DIR)/grt_paths.txt
report_checks -path_delay max -group_path_count 10
report_checks -path_delay min -group_path_count 10
sta::redirect_file_end

global_connect
check_supplies
check_constraints
write_db $::env(OUTPUT)
