# sdeq timing at its ports, from the routed database

source flow/scripts/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# one corner, as for the view
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# The SDC comes before the SPEF, because a load set after it is timed wrongly
# until the SPEF is read again.
set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
read_spef $::env(SPEF)

# write_timing_model sets the derates aside and leaves the uncertainty to the
# top, so the figures here leave out both as well.
unset_timing_derate
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "kind\tport\ttransition\tcheck\tclock\tvalue\tpin"

# clocks and their ports
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  lappend clock_ports {*}$sources
  puts $out [join [list clock [get_full_name $sources] - - [get_name $clock] \
                     [format %.3f [get_property $clock period]] -] "\t"]
}

# Inputs: the data delay from the port to each check, less the capture
# clock's latency, plus the check's own margin (hold the other way round).
# This is what the port needs before (setup) or after (hold) the clock edge
# at the clock port. A bound without a capture clock has no counterpart in a
# view and is left to the check to skip.
set inputs 0
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set start [[$end path] start_path]
      set data [expr {[$end data_arrival_time] - [$start arrival]}]
      set clock_delay [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set figure [expr {$data - $clock_delay + [$end margin]}]
      } else {
        set figure [expr {$clock_delay - $data + [$end margin]}]
      }
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
      puts $out [join [list input $name $edge [$end check_role] $clock \
                         [format %.3f [expr {$figure * 1e12}]] [get_full_name [$end pin]]] "\t"]
      incr inputs
    }
  }
}

# Outputs: the latest and the earliest arrival at the port from each
# launching clock, with its edge at time 0 on the clock port (both clocks rise
# at 0), and the port's load. The earliest counts paths without a hold check
# (scan_out), as the early view does.
unset_path_exceptions -hold -to [all_outputs]
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  puts $out [join [list load $name - - - [format %.3f $load] -] "\t"]
  foreach edge {rise fall} {
    foreach side {max min} {
      set unconstrained [expr {$side eq "min" ? "-unconstrained" : ""}]
      set ends [find_timing_paths -${edge}_to $port -path_delay $side \
                  -group_path_count 100 -endpoint_path_count 100 {*}$unconstrained]
      foreach end $ends {
        if {$side eq "max" && [$end is_unconstrained]} continue
        set clock [get_property $end startpoint_clock]
        set clock [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
        set check [expr {$side eq "max" ? "clock_to_output" : "earliest_output"}]
        puts $out [join [list output $name $edge $check $clock \
                           [format %.3f [expr {[[$end path] arrival] * 1e12}]] \
                           [get_full_name [[[$end path] start_path] pin]]] "\t"]
        incr outputs
      }
    }
  }
}
close $out
puts "block ports: $inputs input checks and $outputs output paths in $::env(OUTPUT)"

# the supply straps, for the abstract's supply pins
if {[info exists ::env(STRAPS)]} {
  set dbu [$block getDefUnits]
  set out [open $::env(STRAPS) w]
  set count 0
  foreach net $::env(SUPPLIES) {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        puts $out [join [list $net $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
        incr count
      }
    }
  }
  close $out
  puts "block ports: $count supply straps on M8 and M9 in $::env(STRAPS)"
}
