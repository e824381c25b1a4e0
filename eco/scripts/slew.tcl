# Slew repair after the ECO's timing swaps, on extracted wires
#
# flow/scripts/eco.tcl swaps the drivers of nets over the slew limit before
# its power recovery and its slower twins on hold paths, which can take a net
# over the limit again: in runs/42 five clock-gate enables in u_rsse ended at
# 0.3239 ns against 0.32 at SS. Here the driver of each net still over the
# limit takes its SLVT twin. Like eco.tcl, this session extracts, which drops
# the router's patches from its copy of the database, so it writes only the
# list of swaps (OUTPUT), and eco_apply.tcl makes them.

source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
read_spef $spef

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  puts $text
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex [split [string trim $line]] 0]
    }
  }
  return $pins
}

set swaps {}
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    error "slew: no net at the pin $name"
  }
  set iterator [[$pin net] pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_driver] || [$other instance] eq "NULL"} continue
    set inst [$block findInst [get_full_name [$other instance]]]
    if {[dict exists $swaps $inst]} continue
    set master [$inst getMaster]
    set twin [slvt_twin [$master getName]]
    if {$twin eq ""} {
      error "slew: the driver [$inst getName] of $name ([$master getName]) has no faster twin"
    }
    check_same_footprint $master $twin
    $inst swapMaster $twin
    dict set swaps $inst $master
    puts "slew: [$inst getName] [$master getName] to [$twin getName] for $name"
  }
  $iterator finish
}
read_spef $spef

puts "slew: after [dict size $swaps] swaps"
report_worst_slack -max
report_worst_slack -min
if {[llength [slew_violators]]} {
  error "slew: nets over the slew limit remain"
}
foreach side {max min} {
  if {[sta::worst_slack_cmd $side] < 0} {
    error [format "slew: worst %s slack %.2f ps after the swaps" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }
}

set list [open $::env(OUTPUT) w]
dict for {inst master} $swaps {
  puts $list "[$inst getName] [$master getName] [[$inst getMaster] getName]"
}
close $list
puts "slew: [dict size $swaps] swaps written to $::env(OUTPUT)"
