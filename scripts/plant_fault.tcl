# Fault planting for the stage and floorplan checks

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the one instance whose name matches a pattern
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "fault: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

switch $::env(FAULT) {
  illegal_macro {
    # move deskew memory A onto B
    set a [find_one *deskew_a*u_macro*]
    set b [find_one *deskew_b*u_macro*]
    lassign [$b getLocation] x y
    $a setPlacementStatus PLACED
    $a setLocation [expr {$x + $dbu}] [expr {$y + 2 * $dbu}]
    $a setPlacementStatus FIRM
    puts "fault: [$a getName] moved onto [$b getName]"
  }
  unconnected_supply {
    # leave one cell's VDD pin open
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      [$inst findITerm VDD] disconnect
      puts "fault: [$inst getName]/VDD disconnected"
      break
    }
  }
  bad_floorplan {
    # turn a bank's pins east and move an output pin to the west edge
    set bank [find_one *u_bank0*u_macro*]
    $bank setPlacementStatus PLACED
    $bank setOrient MY
    $bank setPlacementStatus FIRM
    puts "fault: [$bank getName] turned to MY"
    set bterm [$block findBTerm "m_axis_tdata\[0\]"]
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [$box getDX]
      set height [$box getDY]
      set y [expr {[[$block getDieArea] dy] / 4}]
      $bpin setPlacementStatus PLACED
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer 0 $y $height [expr {$y + $width}]
      $bpin setPlacementStatus FIRM
    }
    puts "fault: m_axis_tdata\[0\] moved to the west edge"
  }
  default {
    error "fault: unknown kind $::env(FAULT)"
  }
}
write_db $::env(OUTPUT)
