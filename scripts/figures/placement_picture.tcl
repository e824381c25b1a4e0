# Placement picture: database dump

foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)]} {
    error "placement: setting $name is not given"
  }
}
if {![file readable $::env(INPUT)]} {
  error "placement: cannot read the database $::env(INPUT)"
}
read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "placement: $::env(INPUT) holds no block"
}
set dbu [$block getDefUnits]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }]
}

proc record {fields} {
  global file
  puts $file [join $fields "\t"]
}

set file [open $::env(OUTPUT).part w]
record [list database $::env(INPUT)]
record [concat die [microns [$block getDieArea]]]
record [concat core [microns [$block getCoreArea]]]

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    record [concat pin [list [$bterm getName]] [microns [$bpin getBBox]]]
  }
}

# Sort the instances. A clock cell has every connected signal pin on a clock
# net, which takes in the buffers, delay cells and dummy loads of the tree
# but leaves the clock gates, with their enables, to their units.
set skipped 0
set unplaced 0
set counts [dict create macro 0 cell 0 clock 0 loose 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  switch -glob -- [$master getType] {
    BLOCK* {
      record [concat macro [list $name [$master getName]] [microns [$inst getBBox]]]
      dict incr counts macro
      continue
    }
    CORE_SPACER - CORE_WELLTAP {
      incr skipped
      continue
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }

  set inputs {}
  set outputs {}
  set clock_pins 0
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    incr signal_pins
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_pins
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set kind [expr {$signal_pins && $clock_pins == $signal_pins ? "clock" : "cell"}]
  dict incr counts $kind

  # name the unit from the hierarchy, else list the neighbours
  set unit -
  regexp {^(u_\w+)\.} $name -> unit
  record [concat cell [list $name $kind $unit] [microns [$inst getBBox]]]
  if {$kind eq "clock" || $unit ne "-"} continue
  dict incr counts loose

  set loads {}
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend loads [[$iterm getInst] getName]
      }
    }
  }
  set drivers {}
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  record [concat loads [list $name] [lsort -unique $loads]]
  record [concat drivers [list $name] [lsort -unique $drivers]]
}
close $file

puts "placement: [dict get $counts cell] logic cells, [dict get $counts clock] clock cells,\
  [dict get $counts macro] macros, $skipped fill and tap cells left out"
puts "placement: [dict get $counts loose] logic cells named by number alone"
if {$unplaced} {
  file delete $::env(OUTPUT).part
  error "placement: $unplaced standard cells are not placed"
}
if {![dict get $counts cell]} {
  file delete $::env(OUTPUT).part
  error "placement: $::env(INPUT) holds no placed standard cells"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "placement: cell boxes in $::env(OUTPUT)"
