# Port slack by interface: what the block leaves of its share of each port
# budget, at one corner, with the sign-off mode's SDC (budgets, drivers,
# loads, derates and uncertainty) and the extracted parasitics.

source flow/scripts/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach name {INPUT OUTPUT SPEF SDC CORNER_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    error "ports: setting $name is not given"
  }
}
foreach path [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "ports: cannot read $path"
  }
}

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC)
read_spef $::env(SPEF)

# The groups of the integration notes. Each pattern must match ports of the
# direction given, or the figure would silently be empty.
set groups {
  {s_axis_data  input  {s_axis_a_* s_axis_b_*}  {s_axis_a_tready s_axis_b_tready}}
  {s_axis_ready output {s_axis_a_tready s_axis_b_tready} {}}
  {m_axis       output {m_axis_*} {}}
  {apb_in       input  {apb_*} {}}
  {apb_out      output {apb_*} {}}
}

# worst slack of the paths from (input) or to (output) the ports, or "-" if
# no path is timed there
proc worst_slack {direction ports delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set worst ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      if {$direction eq "input"} {
        set where [get_full_name [get_property $path startpoint]]
      } else {
        set where [get_full_name [get_property $path endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    error "ports: no timed $delay path at [get_full_name $ports]"
  }
  return [list [format %.1f [expr {$worst * 1.0}]] $where]
}

set out [open $::env(OUTPUT) w]
puts $out "group\tdirection\tports\tsetup_slack_ps\tsetup_port\thold_slack_ps\thold_port"
foreach group $groups {
  lassign $group name direction patterns excluded
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] ne $direction} continue
      if {[get_full_name $port] in $excluded} continue
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "ports: group $name matches no $direction port"
  }
  lassign [worst_slack $direction $ports max] setup setup_at
  lassign [worst_slack $direction $ports min] hold hold_at
  puts $out [join [list $name $direction [llength $ports] $setup $setup_at $hold $hold_at] "\t"]
  puts "ports: $name ($direction, [llength $ports]): setup $setup ps at $setup_at, hold $hold ps at $hold_at"
}
close $out
puts "ports: $::env(OUTPUT) written"
