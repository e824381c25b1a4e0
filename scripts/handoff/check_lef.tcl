# sdeq abstract and timing views in OpenROAD

# the platform's technology and cells, then the block's views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(LEF)
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(VIEW_SS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(VIEW_FF)] {
  read_liberty -corner fast $lib
}

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "check lef: $::env(LEF) has no macro $::env(DESIGN)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]
puts $out [join [list macro $::env(DESIGN) [$master getType] \
                   [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] "\t"]

# every pin shape, with the pin's direction and use
set shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layer \
                         [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
      incr shapes
    }
  }
}

# obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict incr obstructions [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
}
dict for {layer count} $obstructions {
  puts $out [join [list obstruction $layer $count] "\t"]
}
close $out
puts "check lef: [llength [$master getMTerms]] pins, $shapes pin shapes, obstructions on [dict size $obstructions] layers"

# A top level with one instance of the block must link to both views.
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_top
puts "check lef: $::env(DESIGN)_top linked with the abstract and the timing views"
