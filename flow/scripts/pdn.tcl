# sdeq power grid

source flow/scripts/load.tcl
check_macros

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_width 1.6
set strap_pitch 21.6
set strap_offset 4.32
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run across, so narrow M7 straps under the M9 ones join them.
set m7_width 0.544
set m7_shift 0.528
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $strap_width - $m7_width}] \
  -pitch $strap_pitch -offset [expr {$strap_offset + $m7_shift}]

# Each SRAM column needs an M9 strap of each rail over its supply pins: the
# regular pitch missed the east column's, whose 3 mW each then dropped over 3%
# on VSS, and the deskew column's VDD. The missing straps go as near the
# column's middle as the regular ones leave room for, on the 0.08 um M9 grid.
# pdngen drops, without a message, a strap added 2.0 um or less from one of
# another group; 2.4 um held.
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set clearance 2.4
set straps {}
for {set centre $strap_offset} {$centre + 2.5 * $strap_width <= $core_width} {set centre [expr {$centre + $strap_pitch}]} {
  lappend straps VSS [expr {$core_left + $centre}] VDD [expr {$core_left + $centre + 2 * $strap_width}]
}
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [[$inst findITerm VDD] getBBox]
  dict lappend columns [list [expr {double([$pins xMin]) / $dbu}] [expr {double([$pins xMax]) / $dbu}]] \
    [$inst getName]
}

dict for {span names} $columns {
  lassign $span left right
  set missing {}
  foreach rail {VSS VDD} {
    set covered 0
    foreach {net centre} $straps {
      if {$net eq $rail && $centre - $strap_width / 2 >= $left && $centre + $strap_width / 2 <= $right} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing $rail
    }
  }
  if {$missing eq {}} continue

  # a pair keeps the regular order, VSS to the west
  set offset_of {VSS 0.0 VDD 0.0}
  if {[llength $missing] == 2} {
    set offset_of [list VSS [expr {-$strap_width}] VDD $strap_width]
  }

  # nearest free place to the column's middle
  set middle [expr {($left + $right) / 2}]
  set found ""
  for {set step 0} {$step < 200 && $found eq ""} {incr step} {
    foreach sign {1 -1} {
      set base [expr {$core_left + 0.08 * round(($middle - $core_left) / 0.08 + $sign * $step)}]
      set fits 1
      foreach rail $missing {
        set centre [expr {$base + [dict get $offset_of $rail]}]
        if {$centre - $strap_width / 2 < $left || $centre + $strap_width / 2 > $right} {
          set fits 0
        }
        foreach {net other} $straps {
          if {abs($other - $centre) < $strap_width + $clearance - 1e-6} {
            set fits 0
          }
        }
      }
      if {$fits} {
        set found $base
        break
      }
    }
  }
  if {$found eq ""} {
    error "pdn: no room for $missing straps over [join $names {, }]"
  }

  foreach rail $missing {
    set centre [expr {$found + [dict get $offset_of $rail]}]
    lappend straps $rail $centre
    puts [format "pdn: %s strap at x = %.3f um over %s" $rail $centre [join $names {, }]]
  }
  set offset [format %.3f [expr {$found + [dict get $offset_of [lindex $missing 0]] - $core_left}]]
  set first [dict get {VDD POWER VSS GROUND} [lindex $missing 0]]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
    -offset $offset -number_of_straps 1 -nets $missing -starts_with $first
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $strap_width - $m7_width}] \
    -pitch $strap_pitch -offset [expr {$offset + $m7_shift}] -number_of_straps 1 -nets $missing \
    -starts_with $first
}

# The default via arrays break the deck's cut spacing above M6, so these
# connections get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: denser M5 straps across each macro's M4 supply stripes, joined
# to the core's M6 straps, which pass over the macros
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -orient {R0 MX} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# the M9 straps built must be those planned above
set built {}
foreach net {VSS VDD} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend built [list $net [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]]
      }
    }
  }
}
set planned [lmap {net centre} $straps {list $net [format %.3f $centre]}]
if {[lsort -unique $built] ne [lsort -unique $planned]} {
  error "pdn: M9 straps built ([lsort -unique $built]) differ from those planned ([lsort -unique $planned])"
}
puts "pdn: [llength $built] M9 straps as planned"

check_supplies
check_grid 1
write_db $::env(OUTPUT)
