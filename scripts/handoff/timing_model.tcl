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

# The model holds the latest arrival at each output only. List the earliest
# and the latest beside it, from the same session, for the early view. The
# model sets the derates aside, and so does this. Paths without a hold check
# (scan_out) count too, as the model counts every path.
unset_timing_derate
unset_path_exceptions -to [all_outputs]
set out [open $::env(ARRIVALS) w]
puts $out "port\tclock_pin\ttransition\tlatest\tearliest"
set count 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_pin [get_full_name [get_property $clock sources]]
    foreach edge {rise fall} {
      set arrival {}
      foreach side {max min} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1 -unconstrained]
        if {[llength $ends]} {
          lappend arrival [format %.5f [expr {[[[lindex $ends 0] path] arrival] * 1e12}]]
        }
      }
      if {[llength $arrival] == 2} {
        puts $out [join [list $name $clock_pin $edge {*}$arrival] "\t"]
        incr count
      } elseif {[llength $arrival] == 1} {
        error "timing model: $name $edge from [get_name $clock] has only one of its latest and earliest arrivals"
      }
    }
  }
}
close $out
puts "timing model: $count output arrivals in $::env(ARRIVALS)"
