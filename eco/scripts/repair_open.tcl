# Open the nets of the ECO route's checker markers for another round
#
# The scratch route holds released wires as special wires, and the router
# does not hold new wires to the end-of-line and corner rules against them:
# run 39's ECO database had 247 checker markers between new and held wires.
# Each round checks the spliced database with the router's checker, takes the
# wires off every net of a marker that a net of the ECO's route is part of,
# and leaves them for eco/scripts/hold.py and eco/scripts/route.tcl to route
# again around every other wire.

source flow/scripts/load.tcl

set file [open $::env(ECO_ROUTED_NETS)]
set routed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file

# Check the spliced database in the windows where the ECO's nets lie. The
# checker over the whole die ran out of 47 GB of memory, and one window of
# 60 by 51 um took 16 GB.
set lines {}
set index 0
foreach {x0 y0 x1 y1} $::env(ECO_CHECK_WINDOWS) {
  set markers_file $::env(REPORT_DIR)/$::env(ECO_ROUND)_markers$index.rpt
  drt::check_drc -box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] -output_file $markers_file
  set report [open $markers_file]
  set lines [concat $lines [split [read $report] "\n"]]
  close $report
  incr index
}

# read the markers and the nets of each
set markers 0
set ours 0
set others 0
set open [dict create]
set marker_nets {}
lappend lines "violation type: end"
foreach line $lines {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    if {$markers} {
      set mine 0
      foreach name $marker_nets {
        if {[dict exists $routed $name]} {
          set mine 1
        }
      }
      if {$mine} {
        incr ours
        foreach name $marker_nets {
          dict set open $name 1
        }
      } else {
        incr others
      }
    }
    if {$line eq "violation type: end"} break
    incr markers
    set marker_nets {}
  } elseif {[string match "srcs:*" $line]} {
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      regsub {^net:} $word {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend marker_nets $name
      }
    }
  }
}
puts "eco repair: $markers markers, $ours on nets of the ECO's route, $others elsewhere"

# take the wires off the nets of the ECO's markers
set opened 0
foreach name [dict keys $open] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr opened
  }
}
set file [open $::env(ECO_ROUND_NETS) w]
foreach name [dict keys $open] {
  puts $file $name
}
close $file
puts "eco repair: $opened nets opened for another round"
write_db $::env(OUTPUT)
