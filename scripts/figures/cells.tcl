# Cell and area figures

foreach name {INPUT OUTPUT SLVT_MAX_PERCENT} {
  if {![info exists ::env($name)]} {
    error "cells: setting $name is not given"
  }
}
if {![file readable $::env(INPUT)]} {
  error "cells: cannot read the database $::env(INPUT)"
}
read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cells: $::env(INPUT) holds no block"
}
set dbu [$block getDefUnits]

proc square_um {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# sort the instances: macros, taps, fill and decap, standard cells by flavour
set count [dict create macro 0 tap 0 fill 0 cell 0 placed 0 L 0 R 0 SL 0]
set area [dict create macro 0.0 tap 0.0 fill 0.0 cell 0.0]
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [square_um [$master getWidth] [$master getHeight]]
  switch -glob -- [$master getType] {
    BLOCK* {set kind macro}
    CORE_WELLTAP {set kind tap}
    CORE_SPACER {set kind fill}
    default {set kind cell}
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  if {$kind ne "cell"} continue

  if {[$inst isPlaced]} {
    dict incr count placed
  } else {
    lappend unplaced [$inst getName]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    lappend unknown [$master getName]
  }
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [square_um [$core dx] [$core dy]]
if {$core_area <= 0} {
  error "cells: $::env(INPUT) has no core area"
}
set cells [dict get $count cell]
if {!$cells} {
  error "cells: $::env(INPUT) holds no standard cells"
}

# shares
set slvt_percent [expr {100.0 * [dict get $count SL] / $cells}]
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]

# figures, one line each
set figures {}
proc figure {key value {text ""}} {
  global figures
  lappend figures "$key $value"
  if {$text ne ""} {
    puts "cells: $text"
  }
}
figure database $::env(INPUT)
figure standard_cells $cells "$cells standard cells, taps, fill and decap aside"
figure placed_standard_cells [dict get $count placed] "[dict get $count placed] standard cells placed"
figure lvt_cells [dict get $count L] "[dict get $count L] LVT"
figure rvt_cells [dict get $count R] "[dict get $count R] RVT"
figure slvt_cells [dict get $count SL] "[dict get $count SL] SLVT"
set slvt_verdict [expr {$slvt_percent <= $::env(SLVT_MAX_PERCENT) ? "ok" : "FAILED"}]
figure slvt_percent [format %.2f $slvt_percent] \
  [format "SLVT share %.2f%%, limit %s%%: %s" $slvt_percent $::env(SLVT_MAX_PERCENT) $slvt_verdict]
figure tap_cells [dict get $count tap] "[dict get $count tap] taps"
figure fill_cells [dict get $count fill] "[dict get $count fill] fill and decap cells"
figure macros [dict get $count macro] "[dict get $count macro] macros"
figure cell_area_um2 [format %.2f [dict get $area cell]] [format "cell area %.2f um2" [dict get $area cell]]
figure tap_area_um2 [format %.2f [dict get $area tap]] [format "tap area %.2f um2" [dict get $area tap]]
figure macro_area_um2 [format %.2f [dict get $area macro]] [format "macro area %.2f um2" [dict get $area macro]]
figure core_area_um2 [format %.2f $core_area] [format "core area %.2f um2" $core_area]
figure utilization_percent [format %.2f $utilization] \
  [format "utilization %.2f%% (cells, taps and macros over the core)" $utilization]
figure die_width_um [format %.3f [expr {double([$die dx]) / $dbu}]] \
  [format "die width %.3f um" [expr {double([$die dx]) / $dbu}]]
figure die_height_um [format %.3f [expr {double([$die dy]) / $dbu}]] \
  [format "die height %.3f um" [expr {double([$die dy]) / $dbu}]]
figure die_area_um2 [format %.2f [square_um [$die dx] [$die dy]]] \
  [format "die area %.2f um2" [square_um [$die dx] [$die dy]]]

# Stop on a cell the share cannot place in a flavour, and on an unplaced
# cell, because either makes the figures above wrong.
set failures {}
if {$slvt_verdict ne "ok"} {
  lappend failures "SLVT share"
}
if {[llength $unknown]} {
  puts "cells: [llength $unknown] standard cells of no known flavour, such as [lindex $unknown 0]"
  lappend failures "unknown flavour"
}
if {[llength $unplaced]} {
  puts "cells: [llength $unplaced] standard cells unplaced, such as [lindex $unplaced 0]"
  lappend failures "unplaced cells"
}

# write the figures, then the verdict
figure slvt_limit_percent $::env(SLVT_MAX_PERCENT)
figure verdict [expr {[llength $failures] ? "fail" : "pass"}]
file mkdir [file dirname $::env(OUTPUT)]
set file [open $::env(OUTPUT) w]
puts $file [join $figures "\n"]
close $file
puts "cells: figures in $::env(OUTPUT)"
if {[llength $failures]} {
  puts "cells: FAILED ([join $failures {, }])"
  exit 1
}
puts "cells: every figure within its limit"
