#!/bin/bash
# Fault runs for the stage checks and the floorplan check
set -uo pipefail

folder=$BUILD_DIR/faults
mkdir -p "$folder"
rm -f "$folder/results"
openroad="openroad -no_init -no_splash -threads $THREADS -exit"

# Run one case: the command must fail, and its log must name the fault. The
# cases run side by side, each with its own files.
# run_case NAME TEXT COMMAND...
run_case() {
  local name=$1 text=$2
  shift 2
  echo "fault: $name"
  if "$@" > "$folder/$name.log" 2>&1; then
    echo "fault: $name: MISSED, the run passed (log $folder/$name.log)"
    echo "$name missed" >> "$folder/results"
  elif grep -q -- "$text" "$folder/$name.log"; then
    echo "fault: $name: caught ($(grep -m1 -- "$text" "$folder/$name.log" | cut -c1-120))"
    echo "$name caught" >> "$folder/results"
  else
    echo "fault: $name: FAILED for another reason (log $folder/$name.log)"
    tail -5 "$folder/$name.log"
    echo "$name missed" >> "$folder/results"
  fi
}

# plant KIND INPUT OUTPUT: a database with one fault
plant() {
  FAULT=$1 INPUT=$2 OUTPUT=$3 $openroad scripts/plant_fault.tcl > "$folder/plant_$1.log" 2>&1 ||
    { echo "fault: planting $1 failed"; tail -5 "$folder/plant_$1.log"; echo "$1 missed" >> "$folder/results"; return 1; }
}

# an endpoint left unconstrained: no output delay on m_axis
mkdir -p "$folder/unconstrained"
sed '/m_axis/d' constraints/func/axis_ports.sdc > "$folder/unconstrained/axis_ports.sdc"
sed "s|constraints/func/axis_ports.sdc|$folder/unconstrained/axis_ports.sdc|" "$FLOW_SDC" \
  > "$folder/unconstrained/flow.sdc"
run_case unconstrained_endpoint "check_setup" \
  env FLOW_SDC="$folder/unconstrained/flow.sdc" INPUT="$SYNTH_NETLIST" OUTPUT="$folder/unconstrained.odb" \
  $openroad flow/scripts/floorplan.tcl &

# a constraint that names nothing
mkdir -p "$folder/unmatched"
{ cat "$FLOW_SDC"; echo 'set_false_path -hold -to [get_ports m_axis_tlast]'; } > "$folder/unmatched/flow.sdc"
run_case unmatched_constraint "matches nothing" \
  env FLOW_SDC="$folder/unmatched/flow.sdc" INPUT="$SYNTH_NETLIST" OUTPUT="$folder/unmatched.odb" \
  $openroad flow/scripts/floorplan.tcl &

# a macro overlapping another
{
  plant illegal_macro "$FLOORPLAN_DB" "$folder/illegal_macro_in.odb" &&
  run_case illegal_macro "overlaps" \
    env INPUT="$folder/illegal_macro_in.odb" OUTPUT="$folder/illegal_macro.odb" \
    $openroad flow/scripts/pdn.tcl
} &

# a supply pin left open
{
  plant unconnected_supply "$PDN_DB" "$folder/unconnected_supply_in.odb" &&
  run_case unconnected_supply "supply pins unconnected" \
    env INPUT="$folder/unconnected_supply_in.odb" OUTPUT="$folder/unconnected_supply.odb" \
    $openroad flow/scripts/scan_swap.tcl
} &

# the floorplan check on a placed database with a bank turned and a pin moved
{
  plant bad_floorplan "$PLACED_DB" "$folder/bad_floorplan.odb" &&
  run_case bad_floorplan "check: .*FAILED" \
    env SCAN_DB="$SCAN_DB" PLACED_DB="$folder/bad_floorplan.odb" \
    $openroad scripts/check_floorplan.tcl
} &

# an outline that moved from the fixed settings
run_case moved_outline "outline/die_fixed: FAILED" \
  env DIE_AREA="0 0 197.208 131.490" SCAN_DB="$SCAN_DB" PLACED_DB="$PLACED_DB" \
  $openroad scripts/check_floorplan.tcl &

# a core off the row grid
run_case core_off_grid "not a whole number" \
  env CORE_AREA="3.240 2.200 193.914 129.330" INPUT="$SYNTH_NETLIST" OUTPUT="$folder/core_off_grid.odb" \
  $openroad flow/scripts/floorplan.tcl &

# the routed-database ECO's footprint check on a swap between masters of two sizes
run_case eco_footprint "differ in size" \
  env ECO_FAULT=1 ECO_PARASITICS=placement INPUT="$FLOORPLAN_DB" OUTPUT="$folder/eco_footprint.odb" \
  $openroad flow/scripts/eco.tcl &

# Every case must have reported and been caught.
wait
cases=8
passed=$(grep -c " caught$" "$folder/results" 2>/dev/null)
reported=$(wc -l < "$folder/results" 2>/dev/null || echo 0)
echo "faults: $passed caught, $((reported - passed)) missed, $((cases - reported)) did not report"
[ "$passed" -eq "$cases" ] && [ "$reported" -eq "$cases" ]
