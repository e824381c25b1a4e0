# Stage session setup

source flow/scripts/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
puts "stage: reading $::env(INPUT)"

# slow and fast corners, the SRAMs' typical view in both
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# the netlist after synthesis, the stage databases after that
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform gives M8 and M9 no resistance, which stops power analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# estimate clock wires on M5 rather than at the platform's average
set_wire_rc -clock -layer M5

if {[llength [$block getTrackGrids]]} {
  set_layers
}
set_dont_use $::env(DONT_USE)
