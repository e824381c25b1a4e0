# Power of one activity window

set out $::env(POWER_OUT)
set started [clock seconds]

# read the typical views and the netlist
# The kit's views carry timing groups on output pins (1212), which do not matter here.
suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sdeq
puts "power: [llength [get_cells *]] instances linked in [expr {[clock seconds] - $started}] s"

# clocks as in the functional SDC
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
source constraints/func/loads.sdc

# Read the parasitics of a netlist after the layout and propagate its clock
# tree. The SPEF is the SS extraction read with the TT views, because TT has
# no extraction of its own, so the wire capacitance is that of the slow corner.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef eq ""} {
  set parasitics "none, pin capacitance only"
} else {
  if {![file readable $spef]} {
    error "power: cannot read the SPEF $spef"
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "power: no annotation summary after reading $spef"
  }
  set parasitics "$spef with the TT views, $unannotated drivers unannotated"
  puts "power: parasitics from $parasitics"
}

# annotate the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation.txt
set file [open $out.annotation.txt]
set annotated [string map {"\n" ", "} [string trim [read $file]]]
close $file
puts "power: pins by activity source: $annotated"

# Stop on a pin that the trace leaves out, because report_power would give it
# a default activity.
if {![regexp {unannotated\s+(\d+)} $annotated -> missing]} {
  error "power: no activity summary for $::env(POWER_VCD)"
}
if {$missing} {
  error "power: $missing pins have no activity in $::env(POWER_VCD)"
}

# report the design under a header that names its inputs
set file [open $out.power.txt w]
puts $file "Netlist     $::env(NETLIST)"
puts $file "Liberty     TT, [llength $::env(POWER_LIBS)] files"
puts $file "Parasitics  $parasitics"
puts $file "Activity    $::env(POWER_VCD), scope $::env(POWER_SCOPE)"
puts $file "Annotated   $annotated"
puts $file ""
close $file
report_power -digits 4 >> $out.power.txt
puts [exec cat $out.power.txt]

# write each instance's power
set scene [sta::cmd_scene]
set file [open $out.instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $file
puts "power: $out.instances.tsv written, [expr {[clock seconds] - $started}] s in all"
