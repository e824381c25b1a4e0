# Netlist for simulation and power

read_db $::env(INPUT)
set block [ord::get_db_block]

# find the masters without a signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# count their instances
set left_out 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  } else {
    incr kept
  }
}

# Leave the physical cells out of the netlist. They have neither a Liberty nor
# a Verilog model, and write_verilog would keep them as empty instances, which
# stop the simulation's elaboration.
write_verilog -remove_cells $physical $::env(OUTPUT)
puts "netlist: $::env(OUTPUT), $kept instances, $left_out physical cells left out"
