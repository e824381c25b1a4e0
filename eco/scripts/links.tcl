# Hold at FF on the new scan links

source flow/scripts/load.tcl
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
read_spef [file rootname $::env(INPUT)].spef

set file [open $::env(ECO_LINKS)]
set names [regexp -all -inline {\S+} [read $file]]
close $file
if {![llength $names]} {
  error "links: no scan links listed in $::env(ECO_LINKS)"
}

# the worst hold path into each linked register's scan input
set out [open $::env(OUTPUT) w]
puts $out [format "%-48s %-48s %10s" "register" "from" "hold (ps)"]
set worst ""
foreach name $names {
  set pin [get_pins -quiet "$name/SI"]
  if {![llength $pin]} {
    error "links: no scan input $name/SI"
  }
  set paths [find_timing_paths -path_delay min -to $pin -corner fast -group_path_count 1]
  if {![llength $paths]} {
    error "links: no timed hold path into $name/SI"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set first [lindex [[$path path] pins] 0]
  puts $out [format "%-48s %-48s %10.2f" $name [get_full_name $first] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $out [format "worst hold on %d new scan links at FF: %.2f ps" [llength $names] $worst]
close $out
if {$worst < 0} {
  error "links: a new scan link fails hold at FF ($worst ps)"
}
