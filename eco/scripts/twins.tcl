# RVT twins on the routed database: the launch registers of new scan links
# that fail hold (ECO_HOLD_TWINS), clock buffers whose registers need a later
# clock for setup (ECO_SKEW_TWINS), and registers whose clock net needs the
# RVT clock pin's smaller capacitance to meet the slew limit
# (ECO_CLOCK_LOAD_TWINS). Each named cell takes its RVT twin, which keeps its
# outline, pins and wires, so nothing is routed again.

source flow/scripts/load.tcl

foreach {list names} [list ECO_HOLD_TWINS $::env(ECO_HOLD_TWINS) ECO_SKEW_TWINS $::env(ECO_SKEW_TWINS) \
                          ECO_CLOCK_LOAD_TWINS $::env(ECO_CLOCK_LOAD_TWINS)] {
  foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "eco twins: $list names $name, which the database does not have"
    }
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {_ASAP7_75t_R}]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      error "eco twins: $name ([$master getName]) has no RVT twin of its outline"
    }
    $inst swapMaster $twin
    puts "eco twins: $name from [$master getName] to [$twin getName] ($list)"
  }
}
write_db $::env(OUTPUT)
