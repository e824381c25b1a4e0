# sdeq floorplan

source flow/scripts/load.tcl
read_flow_sdc $::env(FLOW_SDC)
check_constraints

# cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      error "floorplan: no scan twin $twin for [$inst getName]"
    }
    incr swapped
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 (%d flops as scan twins), macros %.1f um2" \
        $cell_area $swapped $macro_area]

# fixed outline, which must lie on the site and row grid
set site [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
foreach {name value step} [list "core left" [expr {$core_left - $die_left}] $site_width \
                                "core width" [expr {$core_right - $core_left}] $site_width \
                                "core bottom" [expr {$core_bottom - $die_bottom}] $row_height \
                                "core height" [expr {$core_top - $core_bottom}] $row_height] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "floorplan: $name $value um is not a whole number of $step um steps"
  }
}
set die_width [format %.3f [expr {$die_right - $die_left}]]
set die_height [format %.3f [expr {$die_top - $die_bottom}]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%% (freeze target %s%%)" \
        $die_width $die_height $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]

initialize_floorplan -site [$site getName] \
  -die_area [list $die_left $die_bottom $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Macro corners are snapped to a grid that both the rows and the M4 and M5
# tracks divide, so every macro pin lands on a track.
set grid_x [expr {8 * $site_width}]
set grid_y [expr {8 * $row_height}]

# the one macro of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# place a macro at a lower-left corner in um, pins facing west
proc place_at {inst x y} {
  global grid_x grid_y
  set x [expr {floor($x / $grid_x + 1e-6) * $grid_x}]
  set y [expr {round($y / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f R0" [$inst getName] $x $y]
}

# count the macros so that none is left unplaced
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "floorplan: [llength $macros] macros found, expected six"
}

# deskew memories near the west edge, A in the upper half and B in the lower
set deskew_a [find_macro fakeregfile_64x64 *deskew_a*]
set deskew_b [find_macro fakeregfile_64x64 *deskew_b*]
set ram_height [expr {double([[$deskew_a getMaster] getHeight]) / $dbu}]
set deskew_x [expr {$core_left + $::env(DESKEW_INSET)}]
place_at $deskew_a $deskew_x [expr {$core_bottom + 0.75 * $core_height - $ram_height / 2}]
place_at $deskew_b $deskew_x [expr {$core_bottom + 0.25 * $core_height - $ram_height / 2}]

# traceback banks in two columns in the east third, the east one flush with the core
set banks {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend banks [find_macro fakeregfile_128x64 *u_trace*u_bank$bank*]
}
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set east_x [expr {floor(($core_right - $bank_width) / $grid_x) * $grid_x}]
set west_x [expr {$east_x - $::env(BANK_COLUMN_GAP) - $bank_width}]
if {$west_x < $core_left + $core_width * 2 / 3} {
  error "floorplan: the bank columns do not fit in the east third of the core"
}
set north_y [expr {$core_bottom + 0.75 * $core_height - $bank_height / 2}]
set south_y [expr {$core_bottom + 0.25 * $core_height - $bank_height / 2}]
if {$north_y - ($south_y + $bank_height) < 2 * $::env(MACRO_HALO) ||
    $south_y < $core_bottom || $north_y + $bank_height > $core_top} {
  error "floorplan: two banks do not fit above each other in the core"
}
place_at [lindex $banks 0] $west_x $north_y
place_at [lindex $banks 1] $west_x $south_y
place_at [lindex $banks 2] $east_x $north_y
place_at [lindex $banks 3] $east_x $south_y
check_macros

# Keep a channel in front of every macro's pins free of logic, so that the
# pins can be reached and hold buffers fit there later. The rows stay under
# the blockage, which the placement stages make hard while they place logic.
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_edge [expr {max($pin_edge, [[$iterm getBBox] xMin])}]
  }
  if {$pin_edge != [$box xMin]} {
    error "floorplan: [$inst getName] has signal pins off its west edge"
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] \
    [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
}

# rows around the macros, and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# clk on the south edge at the southwest corner, rst_n beside it; place_pin
# snaps each to a track
set pin_size {0.024 0.192}
set clk_x [expr {$core_left + 0.5}]
place_pin -pin_name clk -layer $::env(PIN_LAYER_VER) -location [list $clk_x 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(PIN_LAYER_VER) -location [list [expr {$clk_x + 0.5}] 0] \
  -pin_size $pin_size -force_to_die_boundary

# every other port to its side by name
set middle [format %.3f [expr {$die_height / 2}]]
set south_start [format %.3f [expr {$clk_x + 1.5}]]
set sides [list \
  {^s_axis_a_}                                   left:$middle-$die_height \
  {^s_axis_b_}                                   left:0-$middle \
  {^m_axis_}                                     right:* \
  {^(apb_|pclk$|presetn$)}                       top:* \
  {^(test_mode|scan_en|scan_in|scan_out)(\[|$)}  bottom:$south_start-$die_width]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk rst_n} || [$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern region} $sides {
    if {[regexp $pattern $name]} {
      set side $region
      break
    }
  }
  if {$side eq ""} {
    error "floorplan: port $name has no side"
  }
  dict lappend groups $side $name
}
foreach {pattern region} $sides {
  if {![dict exists $groups $region]} {
    error "floorplan: no port matches $pattern"
  }
}
dict for {region names} $groups {
  puts "floorplan: [llength $names] pins on $region"
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
  -corner_avoidance 2 -min_distance 0.2

check_macros
write_db $::env(OUTPUT)
