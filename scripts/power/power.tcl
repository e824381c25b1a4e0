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

# clocks as in the functional SDC, ideal before the tree
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
source constraints/func/loads.sdc

# annotate the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation.txt
set file [open $out.annotation.txt]
puts "power: pins by activity source: [string map {"\n" ", "} [string trim [read $file]]]"
close $file

# report the design
report_power -digits 4 > $out.power.txt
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
