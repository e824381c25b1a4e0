# Floorplan and scan check

set failures 0
set checks 0

# record one check
proc verdict {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "check: $name: ok ($detail)"
  } else {
    puts "check: $name: FAILED ($detail)"
    incr failures
  }
}

# read a database in a session of its own
proc load_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

# the settings the flow ran with
foreach name {DIE_AREA CORE_AREA CORE_UTILIZATION ASPECT_WIDTH ASPECT_HEIGHT MACRO_CHANNEL MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER SCAN_CLK_CHAINS SCAN_PCLK_CHAINS SCAN_EXCLUDE SCAN_DB PLACED_DB} {
  if {![info exists ::env($name)]} {
    error "setting $name is not given"
  }
}

puts "check: reading $::env(SCAN_DB) and $::env(PLACED_DB)"
set floorplan [load_block $::env(SCAN_DB)]
set block [load_block $::env(PLACED_DB)]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization at the floorplan: cells after the scan swap and macros, taps aside
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
  [format "%.2f%% of the core, freeze target %s%%, taps add %.2f%%" $utilization \
     $::env(CORE_UTILIZATION) [expr {100.0 * $tap_area / $core_area}]]

# outline
set target [expr {double($::env(ASPECT_WIDTH)) / $::env(ASPECT_HEIGHT)}]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  verdict "outline/$name" [expr {abs($ratio / $target - 1) <= 0.01}] \
    [format "%.3f x %.3f um, %.4f wide to high" [um [$box dx]] [um [$box dy]] $ratio]
}

# outline fixed in the settings, to the database unit
foreach {name box setting} [list die $die $::env(DIE_AREA) core $core $::env(CORE_AREA)] {
  set expected [lmap value $setting {expr {round($value * $dbu)}}]
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict "outline/${name}_fixed" [expr {$actual eq $expected}] \
    "[lmap value $actual {um $value}] um, settings give $setting"
}

set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# macros: placed, fixed, pins facing west and a free channel in front of them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros/count [expr {[llength $macros] == 6}] "[llength $macros] macros"
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set minimum_channel [expr {10 * $dbu}]
verdict macros/channel_setting [expr {$channel >= $minimum_channel}] "$::env(MACRO_CHANNEL) um"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  verdict "macros/$name/fixed" [expr {$status in {FIRM LOCKED}}] $status

  set facing 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getBBox] xMin] != [$box xMin]} {
      set facing 0
    }
  }
  verdict "macros/$name/pins_west" $facing "[$inst getOrient]"

  # channel: inside the core, covered by a blockage, with no cell or macro in it
  set x1 [expr {[$box xMin] - $minimum_channel}]
  set x2 [$box xMin]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set inside [expr {$x1 >= $core_left}]
  set intruders {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_WELLTAP"} continue
    set area [$other getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend intruders [$other getName]
    }
  }
  verdict "macros/$name/channel" [expr {$covered && $inside && ![llength $intruders]}] \
    "blockage [expr {$covered ? {present} : {missing}}], [expr {$inside ? {inside} : {outside}}] the core, [llength $intruders] instances in it"
}

# macro places: deskew memories 20 um in from the west edge, A north and B
# south; traceback banks in the east third
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match *deskew_a* $name] || [string match *deskew_b* $name]} {
    set inset [um [expr {[$box xMin] - $core_left}]]
    set north [expr {$middle_y > $core_middle_y}]
    set wanted [string match *deskew_a* $name]
    verdict "macros/$name/place" [expr {abs($inset - 20) <= 2 && $north == $wanted}] \
      [format "%.2f um from the west edge, %s half" $inset [expr {$north ? "north" : "south"}]]
  } elseif {[string match *u_bank* $name]} {
    set east_third [expr {$core_left + 2 * ($core_right - $core_left) / 3}]
    verdict "macros/$name/place" [expr {[$box xMin] >= $east_third}] \
      [format "%.2f um from the west edge" [um [expr {[$box xMin] - $core_left}]]]
  } else {
    verdict "macros/$name/place" 0 "not a deskew memory or a traceback bank"
  }
}

# pins on their sides
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set die_middle_y [expr {($die_bottom + $die_top) / 2}]
set sides {
  {^s_axis_a_}                               west_upper
  {^s_axis_b_}                               west_lower
  {^m_axis_}                                 east
  {^(apb_|pclk$|presetn$)}                   north
  {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)} south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == $die_left} {
    set side [expr {[$box yMin] >= $die_middle_y ? "west_upper" : "west_lower"}]
  } elseif {[$box xMax] == $die_right} {
    set side east
  } elseif {[$box yMax] == $die_top} {
    set side north
  } elseif {[$box yMin] == $die_bottom} {
    set side south
  }
  set wanted ""
  foreach {pattern where} $sides {
    if {[regexp $pattern $name]} {
      set wanted $where
      break
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on [expr {$side eq {} ? {no edge} : $side}]"
  }
  incr counted
}
verdict pins/sides [expr {![llength $misplaced]}] \
  "$counted pins[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 5]" : ""}]"
set clk_box [[$block findBTerm clk] getBBox]
set clk_corner [um [expr {[$clk_box xMin] - $die_left + [$clk_box yMin] - $die_bottom}]]
verdict pins/clk_corner [expr {$clk_corner <= 10}] [format "%.2f um from the southwest corner" $clk_corner]

# routing layers: signals up to M7, supply pins on M8 and M9
set tech [[$block getDataBase] getTech]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set min_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
verdict layers/setting [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set stored [$block getMaxRoutingLayer]
verdict layers/database [expr {$stored == [$max_layer getRoutingLevel] && [$block getMinRoutingLayer] == [$min_layer getRoutingLevel]}] \
  "routing levels [$block getMinRoutingLayer] to $stored"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict layers/signal_pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $::env(MAX_ROUTING_LAYER)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict "layers/$supply" [expr {$layers eq {M8 M9}}] "pins on [expr {[llength $layers] ? $layers : {nothing}}]"
}

# the clock port above a register pin, through clock gates and buffers,
# kept for each net
set clock_ports [dict create]
proc clock_port {iterm} {
  global clock_ports
  set start [$iterm getNet]
  if {$start ne "NULL" && [dict exists $clock_ports [$start getName]]} {
    return [dict get $clock_ports [$start getName]]
  }
  set net $start
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      dict set clock_ports [$start getName] [$bterm getName]
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
          set next [$driver findITerm A]
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# the scan inputs and output ports that a net reaches through buffers alone
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# scan: every flop but the reset synchronizers' first two stages is a scan flop
set plain {}
set excluded 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC)} $master]} continue
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    if {[string match SDF* $master]} {
      lappend plain "[$inst getName] (excluded, but scan)"
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict scan/flops [expr {![llength $plain] && $excluded == 4}] \
  "[llength $scan_flops] scan flops, $excluded synchronizer stages kept plain[expr {[llength $plain] ? ", wrong: [lrange $plain 0 5]" : ""}]"

# scan: chains traced from scan_in to scan_out
set chains [expr {$::env(SCAN_CLK_CHAINS) + $::env(SCAN_PCLK_CHAINS)}]
set on_chain [dict create]
set traced 0
for {set index 0} {$index < $chains} {incr index} {
  set wanted_clock [expr {$index < $::env(SCAN_CLK_CHAINS) ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    verdict "scan/chain$index" 0 "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set ending ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set ending "a loop at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $index
    lappend clocks [clock_port [$object findITerm CLK]]
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "an open QN at [$object getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set last_name [expr {$last eq "" ? "" : [$last getName]}]
  set passed [expr {$ending eq "scan_out\[$index\]" && $clocks eq $wanted_clock && $length > 0 &&
                    ![string match *stage1_q* $last_name]}]
  verdict "scan/chain$index" $passed "$length flops on [expr {[llength $clocks] ? $clocks : {no clock}}], ends at $ending after $last_name"
  if {$passed} {
    incr traced
  }
}
verdict scan/chains [expr {$traced == $chains && $chains == 8}] "$traced of $chains chains traced"
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict scan/coverage [expr {$missing == 0}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

# Scan enable on every scan flop, through buffers only. The bound only stops
# a loop: repair put up to 33 buffers in series on scan_en at run 26's RTL.
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
set deepest 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL" && $net ne $scan_enable} {incr depth} {
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
        set next [[$pin getInst] findITerm A]
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  if {$net ne $scan_enable} {
    incr loose
  }
  set deepest [expr {max($deepest, $depth)}]
}
verdict scan/enable [expr {$loose == 0}] "$loose scan flops not on scan_en, at most $deepest buffers in series"

puts "check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
