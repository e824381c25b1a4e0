# Detailed route of the ECO, in a scratch session
#
# eco/scripts/hold.py wrote the patched design as a DEF in which every
# released wire is a special wire of a special net, so the router routes only
# the nets that the patch left open and keeps every other wire as it is.
# Routed in the patched database itself, around released wires that the
# router may rip up, it stopped with DRT-1231 (a pin with no access point) on
# a net that the patch had not touched (runs/37 and runs/38).

source flow/scripts/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)
read_guides $::env(ECO_GUIDES)
set block [ord::get_db_block]
set_layers

set file [open $::env(ECO_OPEN)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco route: net $name is not open in the scratch design"
  }
}
puts "eco route: [llength $names] nets to route"

detailed_route -droute_end_iter 30 \
  -output_drc $::env(REPORT_DIR)/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

set markers 0
if {[file exists $::env(REPORT_DIR)/droute_drc.rpt]} {
  set report [open $::env(REPORT_DIR)/droute_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "eco route: $markers router markers"
if {$markers} {
  error "eco route: $markers router markers left"
}
set unrouted 0
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "eco route: $unrouted nets left without wires"
}
write_db $::env(OUTPUT)
