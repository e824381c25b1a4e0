# sdeq timing at its ports, from a timing view

# Liberty warning 1212 off, as the platform's list does in OpenROAD
suppress_msg 1212

# the corner's cell views and the block's two views, around a top level
# that passes every port through: the view for max delays, the early view
# for min delays
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(VIEW)
read_liberty -min $::env(VIEW_EARLY)
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_top

# the block's clocks and output loads, from its own port figures
set clocks {}
set clock_ports {}
set reference [open $::env(BLOCK)]
while {[gets $reference line] >= 0} {
  lassign [split $line "\t"] kind port - - clock value
  if {$kind eq "clock"} {
    create_clock -name $clock -period $value [get_ports $port]
    lappend clocks $clock
    lappend clock_ports [get_ports $port]
  } elseif {$kind eq "load"} {
    set_load $value [get_ports $port]
  }
}
close $reference
if {![llength $clocks]} {
  error "view ports: $::env(BLOCK) names no clock"
}

# Zero port delays on every clock, so that each check's margin and each
# output's arrival are the view's own arcs. The clocks are propagated, as at
# the top after its tree: an ideal clock takes the view's clock tree latency
# off its clock-to-output arcs.
set_propagated_clock [get_clocks $clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# The delays pair each port with both clocks, which have no common period.
# Those crossings are never read here, so their warning is off.
suppress_msg 1010

set out [open $::env(OUTPUT) w]
puts $out "kind\tport\ttransition\tcheck\tclock\tvalue\tpin"

# the instance's pins, which are the view's ports
foreach pin [get_pins u_block/*] {
  puts $out [join [list pin [get_property $pin lib_pin_name] - [get_property $pin direction] - - -] "\t"]
}

# input checks
set inputs 0
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 10]
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      puts $out [join [list input $name $edge [$end check_role] [get_name [$end target_clk]] \
                         [format %.3f [expr {[$end margin] * 1e12}]] [get_full_name [$end pin]]] "\t"]
      incr inputs
    }
  }
}

# latest and earliest clock-to-output at the block's loads
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side \
                  -group_path_count 100 -endpoint_path_count 100]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set check [expr {$side eq "max" ? "clock_to_output" : "earliest_output"}]
        puts $out [join [list output $name $edge $check [get_name [get_property $end startpoint_clock]] \
                           [format %.3f [expr {[[$end path] arrival] * 1e12}]] -] "\t"]
        incr outputs
      }
    }
  }
}
close $out
puts "view ports: $inputs input checks and $outputs output paths in $::env(OUTPUT)"
