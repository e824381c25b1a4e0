# Static drop trial on a final database
#
# Usage, from the project root with the flow's environment:
#   INPUT=final.odb OUT=folder ACTIVITY=0.05 [COPY="VSS 180.36 187.96 VDD 183.56 191.16"]
#   openroad -exit scripts/power/grid_trial.tcl
# COPY moves nothing: it adds a copy of the named rail's M7 and M9 straps at
# x = from (um), with their V6 to V8 vias, at x = to. The sources are the M9
# straps, each SRAM draws 3 mW, and the standard cells draw what OpenSTA
# gives at a uniform activity, so the figures compare grids rather than
# stand for sign-off's.

source flow/scripts/load.tcl
read_flow_sdc $::env(FLOW_SDC)
set tech [ord::get_db_tech]

# standard-cell power at one activity
set_power_activity -global -activity $::env(ACTIVITY)
report_power -scene slow

# copy one strap's upper shapes to the east or west
proc copy_strap {name from to} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set low [expr {round(($from - 0.8) * $dbu)}]
  set high [expr {round(($from + 1.4) * $dbu)}]
  set dx [expr {round(($to - $from) * $dbu)}]
  set wire [lindex [[$block findNet $name] getSWires] 0]
  set copies 0
  set straps {}
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$box getTechLayer] getName]
    }
    if {$layer ni {M7 M8 M9} || [$box xMin] < $low || [$box xMax] > $high} continue
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      odb::dbSBox_create $wire $via [expr {$x + $dx}] $y STRIPE
    } else {
      set shape [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
      odb::dbSBox_create $wire [$box getTechLayer] {*}$shape STRIPE
      if {$layer eq "M9"} {
        lappend straps $shape
      }
    }
    incr copies
  }
  puts "trial: $name, $copies shapes copied from x = $from to $to um"
  return $straps
}

set added [dict create VDD {} VSS {}]
if {[info exists ::env(COPY)]} {
  foreach {name from to} $::env(COPY) {
    dict lappend added $name {*}[copy_strap $name $from $to]
  }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# 3 mW for each SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] 3e-3
  }
}

# The solver feeds a rail over its pins, which are the M8 and M9 straps:
# keep only the M9 ones, and the copies, as sources.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes [dict get $added $name]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "trial: $name fed from [llength $boxes] M9 straps"
  analyze_power_grid -net $name -voltage_file $::env(OUT)/$name.voltage.csv
}
puts "trial: done"
