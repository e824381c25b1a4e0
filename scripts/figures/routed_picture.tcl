# Routed picture: database dump

foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)]} {
    error "routed: setting $name is not given"
  }
}
if {![file readable $::env(INPUT)]} {
  error "routed: cannot read the database $::env(INPUT)"
}
read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "routed: $::env(INPUT) holds no block"
}
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {$value / $dbu}]
  }]
}

proc record {fields} {
  global file
  puts $file [join $fields "\t"]
}

set file [open $::env(OUTPUT).part w]
record [list database $::env(INPUT)]
record [concat die [microns [$block getDieArea]]]

# SRAM macros
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    record [concat macro [list [$inst getName] [$master getName]] [microns [$inst getBBox]]]
    incr macros
  }
}

# Walk the routed wire of every signal and clock net, one line a segment.
# The vias are left out, and a segment's box includes its end extensions.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
set nets 0
set unrouted 0
set segments [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      puts $file [format "wire\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer \
        [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
        [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
      dict incr segments $layer
    }
  }
}

# supply straps on M8 and M9
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      record [concat strap [list [$net getName] $layer] [microns $sbox]]
      dict incr straps $layer
    }
  }
}
close $file

puts "routed: $macros macros, $nets signal and clock nets, $unrouted of them without wire"
foreach layer [lsort [dict keys $segments]] {
  puts "routed: $layer [dict get $segments $layer] segments"
}
foreach layer [lsort [dict keys $straps]] {
  puts "routed: $layer [dict get $straps $layer] strap pieces"
}
if {![dict size $segments]} {
  puts "routed: warning, $::env(INPUT) holds no routed wire"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "routed: wires and straps in $::env(OUTPUT)"
