# Functional ECO on the released database

source flow/scripts/load.tcl
source eco/scripts/patch_procs.tcl
check_macros
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)

set new_nets [dict create]
set tie_nets [dict create]
set added {}
set removed {}
set touched [dict create]
set report [open $::env(ECO_REPORT) w]

# take out the fill and hold every cell in place
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_status] cells in the released database"

# start incremental global routing on the released guides
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_ADJUSTMENT)
set_layers
global_route -start_incremental

# read the plan
set file [open $::env(ECO_PLAN)]
set lines [split [read $file] "\n"]
close $file
set registers {}
set clocks {}
set connects {}
set reconnects {}
set drives {}
set gone {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    register {
      lassign $words - name master
      set twin [scan_twin $master]
      if {[string match ICG* $master]} {
        set twin $master
      } elseif {$twin eq ""} {
        error "eco: $name ($master) has no scan twin"
      }
      new_inst $name $twin
      lappend registers $name
    }
    cell {
      lassign $words - name master
      new_inst $name $master
    }
    connect {
      lappend connects [list [lindex $words 1] [lindex $words 2] [join [lrange $words 3 end]]]
    }
    reconnect {
      lappend reconnects [list [lindex $words 1] [lindex $words 2] [join [lrange $words 3 end]]]
    }
    clock {
      lappend clocks [lrange $words 1 end]
    }
    drive {
      lappend drives [list [lindex $words 1] [join [lrange $words 2 end]]]
    }
    remove {
      lappend gone [lindex $words 1]
    }
    default {
      error "eco: cannot read the plan line '$line'"
    }
  }
}
puts "eco: [llength $added] cells created, [llength $connects] pins to connect, [llength $reconnects] to reconnect"

# connect the copied cones and the new registers' inputs
foreach entry $connects {
  lassign $entry name pin ref
  set iterm [[$block findInst [odb_name $name]] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$pin eq "SE"} continue
  set net [plan_net $ref $name]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# move the changed inputs of released registers and gates to the new cones
set old_nets {}
foreach entry $reconnects {
  lassign $entry name pin ref
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: the database has no $name to reconnect"
  }
  set net [plan_net $ref $name]
  # The tree's copies of a clock gate (NAME_cloneN) share its enables.
  set copies [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach other [$block getInsts] {
      if {[string match "[$inst getName]_clone*" [$other getName]]} {
        lappend copies $other
      }
    }
  }
  foreach copy $copies {
    set iterm [$copy findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend old_nets $old
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    puts $report "reconnected [$copy getName]/$pin from [$old getName] to [$net getName]"
  }
}

# drive the changed output ports from their new cones, through the
# release's output buffers
foreach entry $drives {
  lassign $entry port ref
  set bterm [$block findBTerm [odb_name $port]]
  if {$bterm eq "NULL"} {
    error "eco: no port $port to drive"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: port $port has no output buffer to drive it through"
  }
  set iterm [$buffer findITerm A]
  set old [$iterm getNet]
  set net [plan_net $ref $port]
  $iterm disconnect
  $iterm connect $net
  lappend old_nets $old
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  puts $report "port: $port through [$buffer getName] from [$old getName] to [$net getName]"
}

# remove what the old cones no longer drive
sweep $old_nets

# Take out the registers that the patched RTL no longer has: first their
# next-state cones, then, once each drives only its scan link, the register,
# with the link closed around it.
set gone_insts {}
set gone_inputs {}
foreach name $gone {
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: the database has no $name to remove"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  lappend gone_inputs $net
  dict set touched [$net getName] $net
  lappend gone_insts $inst
}
sweep $gone_inputs
foreach inst $gone_insts {
  set name [$inst getName]
  set output [[$inst findITerm QN] getNet]
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!($pin eq "SI" || ($pin eq "A" && [string match {BUF*} [[$load getMaster] getName]] &&
          [scan_only [[$load findITerm Y] getNet]]))} {
      error "eco: $name still drives [$load getName]/$pin"
    }
    $iterm disconnect
    $iterm connect $scan_in
    dict set touched [$scan_in getName] $scan_in
    if {$pin eq "SI"} {
      puts $report "scan link closed: $name's scan input now drives [$load getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
    $iterm disconnect
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  puts $report "gone: $name, its scan link closed onto [$scan_in getName]"
}
puts "eco: [llength $removed] cells removed that drove nothing"
foreach entry $removed {
  puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# Place each new cell at the centre of its connections, a few times over so
# that cells of the copied cones settle between their placed ends. A new
# cell that drives a release register's input goes at that register: the
# leak's selects, placed by their connections alone, sat between the
# coefficient registers and the shared select nets, and their wires cost
# about 180 ps on the update paths (runs/45).
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set anchors [dict create]
foreach entry $reconnects {
  lassign $entry name pin ref
  set register [$block findInst [odb_name $name]]
  if {[string match ICG* [[$register getMaster] getName]]} continue
  set net [[$register findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
      dict set anchors [[$iterm getInst] getName] [$register getLocation]
    }
  }
}
# A new register whose next state is a release net goes at that net's
# driver: the rounding's half bits, placed by their loads, hung long wires
# on nets inside the multipliers and took 140 ps there (runs/45).
foreach name $registers {
  set register [$block findInst [odb_name $name]]
  set iterm [$register findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && ![dict exists $new_cells [$driver getName]] && [$driver isPlaced]} {
      dict set anchors $name [$driver getLocation]
    }
  }
}
puts "eco: [dict size $anchors] new cells placed at the register that they drive or at the release cell that drives them"
foreach inst $added {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $anchors [$inst getName]]} {
      $inst setLocation {*}[dict get $anchors [$inst getName]]
      $inst setPlacementStatus PLACED
      continue
    }
    set centre [neighbour_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed connection to place it by"
  }
}

# the instance of a list nearest to a point
proc nearest_inst {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Hang each new register on a clock leaf: a port's ungated tree near its
# unit's own sinks, or the leaves behind its clock gate.
set borrowed [dict create]
set borrowed_port [dict create]
set borrowed_names [dict create]
set clock_of [dict create]
set branches {}
foreach entry $clocks {
  lassign $entry name kind source
  set inst [$block findInst [odb_name $name]]
  lassign [$inst getLocation] x y
  if {$kind eq "port"} {
    dict set clock_of $name $source
  }
  # A new clock gate goes where the tree puts the release's gates: on the
  # nearest branch of its clock that feeds a clock gate of its unit, so that
  # the gate sees the latency that the tree gives that unit's gates. On a
  # leaf of registers the gate's own delay comes on top of the leaf's, and the
  # count's registers were clocked late enough to fail hold on their scan
  # links by 30 to 79 ps (runs/39, runs/42).
  # A register goes on a leaf of registers of its unit.
  set sinks [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG*" : "SDF*"}]
  if {$kind eq "port"} {
    set leaves {}
    set any_unit {}
    foreach net [clock_leaves [[$block findBTerm $source] getNet] $sinks] {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match $sinks [[$sink getMaster] getName]]} {
          lappend any_unit $net
          # a new register hung on a borrowed leaf makes it no leaf of its unit
          if {[unit_of [$sink getName]] eq [unit_of $name] && ![dict exists $borrowed_names [$sink getName]]} {
            lappend leaves $net
            break
          }
        }
      }
    }
    # A unit whose registers are all gated has no leaf of its own on the
    # port's tree: take the nearest leaf of any unit for the scan chain, and
    # move the unit's group behind a clock buffer of its own once stitched.
    if {![llength $leaves]} {
      set leaves [lsort -unique $any_unit]
      dict lappend borrowed [unit_of $name] $name
      dict set borrowed_names [$inst getName] 1
      dict set borrowed_port [unit_of $name] $source
      puts $report "clock $name: no ungated leaf of [unit_of $name], nearest of any unit for the chain"
    }
  } else {
    set gate [$block findInst [odb_name $source]]
    if {$gate eq "NULL"} {
      error "eco: no clock gate $source for $name"
    }
    set leaves [clock_leaves [[$gate findITerm GCLK] getNet] $sinks]
    if {![llength $leaves]} {
      set leaves [list [[$gate findITerm GCLK] getNet]]
    }
  }
  set leaf [nearest_leaf $leaves $x $y]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # The gate hangs one level above that branch, on the net that drives the
    # branch's buffer, stands with its clock buffer at its registers (below),
    # and is balanced with delay cells in front of it (at the end). Beside
    # the branch's sink, 27 um from its registers, the gate (ICGx1) drove the
    # wire to its buffer at 160 ps of slew, and the count was clocked at
    # 381.8 ps at SS against a mean of 289.2 ps (runs/45). The level above
    # drives the long wire instead, and the branch's own load is unchanged.
    set leaf [leaf_parent $leaf]
  }
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] $leaf
  puts $report "clock $name on [$leaf getName]"
}

# Stitch the new registers into the chains. A register goes in front of
# the nearest register on its own leaf; registers on a leaf of their own go
# in front of the nearest register on the leaf that clocks their gate, with
# a delay cell on each link between leaves, since the timing ECO cannot slow
# a bare wire.
proc scan_regs_on {net exclude} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]] &&
        [$inst getName] ni $exclude} {
      lappend found $inst
    }
  }
  return $found
}
proc delay_link {net name near} {
  global block added touched
  set cell [new_inst $name $::env(ECO_DELAY_CELL)]
  [$cell findITerm A] connect $net
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict set touched [$net getName] $net
  return [[$cell findITerm Y] getNet]
}

set groups [dict create]
set scan_new {}
foreach name $registers {
  set inst [$block findInst [odb_name $name]]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    lappend scan_new [$inst getName]
  }
}
set links {}
set delay_index 0
set enable_index 0
foreach leaf_name [dict keys $groups] {
  set group [dict get $groups $leaf_name]
  set leaf [$block findNet $leaf_name]
  set first [lindex $group 0]
  lassign [$first getLocation] x y
  set peers [scan_regs_on $leaf $scan_new]
  set own_leaf [expr {[llength $peers] > 0}]
  if {!$own_leaf} {
    # the leaf behind a new gate: take the gate's own clock leaf
    set gate ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set peers [scan_regs_on [[$gate findITerm CLK] getNet] $scan_new]
    if {![llength $peers]} {
      # the gate hangs on a net of gates alone: take the unit's registers on the same port
      set root [[$gate findITerm CLK] getNet]
      while {[llength [$root getBTerms]] == 0} {
        set driver ""
        foreach iterm [$root getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set root [[$driver findITerm A] getNet]
      }
      foreach net [clock_leaves $root SDF*] {
        foreach inst [scan_regs_on $net $scan_new] {
          if {[unit_of [$inst getName]] eq [unit_of [$gate getName]]} {
            lappend peers $inst
          }
        }
      }
    }
    if {![llength $peers]} {
      error "eco: no scan register near [$gate getName]"
    }
  }
  set next [nearest_inst $peers $x $y]

  # order the group along a nearest-neighbour path from the register next to it
  set ordered {}
  set left $group
  lassign [$next getLocation] px py
  while {[llength $left]} {
    set pick [nearest_inst $left $px $py]
    lappend ordered $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    lassign [$pick getLocation] px py
  }
  set ordered [lreverse $ordered]

  # splice: the chain's old link into next now enters the group
  set into [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  if {!$own_leaf} {
    set into [delay_link $into "[unit_of [$first getName]].eco_scan_delay$delay_index" [lindex $ordered 0]]
    incr delay_index
  }
  # The group's scan enables hang on a buffer of their own: on the next
  # register's enable net, unbuffered, the count's 16 pins slewed at 0.52 ns
  # against the 0.32 ns limit (runs/39).
  set enable_buffer [new_inst "[unit_of [$first getName]].eco_scan_enable$enable_index" $::env(ECO_ENABLE_BUFFER)]
  incr enable_index
  [$enable_buffer findITerm A] connect $enable
  set group_enable [[$enable_buffer findITerm Y] getNet]
  set xs 0
  set ys 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $into
    [$inst findITerm SE] connect $group_enable
    set into [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] lx ly
    incr xs $lx
    incr ys $ly
  }
  $enable_buffer setLocation [expr {$xs / [llength $ordered]}] [expr {$ys / [llength $ordered]}]
  $enable_buffer setPlacementStatus PLACED
  dict set touched [$group_enable getName] $group_enable
  set last [lindex $ordered end]
  if {!$own_leaf} {
    set into [delay_link $into "[unit_of [$first getName]].eco_scan_delay$delay_index" $last]
    incr delay_index
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $into
  dict set touched [$into getName] $into
  dict set touched [$enable getName] $enable
  set previous ""
  foreach inst [concat $ordered [list $next]] {
    lappend links [$inst getName]
  }
  puts $report "scan: [llength $ordered] registers on $leaf_name in front of [$next getName]"
}

# the new clock gates' test enable, from the enable net of the nearest
# release gate of their unit
foreach name $registers {
  set inst [$block findInst [odb_name $name]]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set gates {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [string match ICG* [[$other getMaster] getName]] &&
        [unit_of [$other getName]] eq [unit_of $name]} {
      lappend gates $other
    }
  }
  if {![llength $gates]} {
    error "eco: no clock gate of the unit of $name to share its test enable"
  }
  set enable [[[nearest_inst $gates $x $y] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] $enable
}

# Each new clock gate drives its registers through one clock buffer, as the
# tree drives those of every release gate: the gate itself (ICGx1) into the
# count's 16 registers took 101 ps at FF, against about 35 ps from a release
# gate's clock pin to its registers (runs/39).
foreach name $registers {
  set inst [$block findInst [odb_name $name]]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [new_inst "$name.u_clkbuf" $::env(ECO_CLOCK_BUFFER)]
  set buffered [[$buffer findITerm Y] getNet]
  set xs 0
  set ys 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
    lassign [[$iterm getInst] getLocation] lx ly
    incr xs $lx
    incr ys $ly
  }
  [$buffer findITerm A] connect $gated
  $buffer setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  $inst setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
  $inst setPlacementStatus PLACED
  lappend branches [list [$inst getName] CLK [lmap iterm $loads {[$iterm getInst] getName}] [dict get $clock_of $name]]
  dict set touched [$gated getName] $gated
  dict set touched [$buffered getName] $buffered
  puts $report "clock buffer [$buffer getName] after $name drives [llength $loads] registers on [$buffered getName], both at the registers' centre"
}

# The registers of a unit without an ungated leaf of its own, stitched above
# on another unit's leaf, move behind a clock buffer of their own at their
# centre, driven from the nearest branch that feeds a clock gate of their
# unit: the buffer stands where the unit's gates stand in the tree. On a leaf
# of the register unit, branch B's update count slewed at 82.2 ps at TT
# against 60 ps (runs/45).
set borrowed_index 0
foreach unit [dict keys $borrowed] {
  set group {}
  set xs 0
  set ys 0
  foreach name [dict get $borrowed $unit] {
    set inst [$block findInst [odb_name $name]]
    lappend group $inst
    lassign [$inst getLocation] lx ly
    incr xs $lx
    incr ys $ly
  }
  set cx [expr {$xs / [llength $group]}]
  set cy [expr {$ys / [llength $group]}]
  set gate_leaves {}
  foreach net [clock_leaves [[$block findBTerm [dict get $borrowed_port $unit]] getNet] ICG*] {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$sink getMaster] getName]] &&
          [unit_of [$sink getName]] eq $unit} {
        lappend gate_leaves $net
        break
      }
    }
  }
  if {![llength $gate_leaves]} {
    error "eco: no clock branch feeds a clock gate of $unit, for its registers [dict get $borrowed $unit]"
  }
  set leaf [leaf_parent [nearest_leaf $gate_leaves $cx $cy]]
  set buffer [new_inst "$unit.eco_clkbuf$borrowed_index" $::env(ECO_CLOCK_BUFFER)]
  incr borrowed_index
  set buffered [[$buffer findITerm Y] getNet]
  foreach inst $group {
    set old [[$inst findITerm CLK] getNet]
    dict set touched [$old getName] $old
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $buffered
  }
  [$buffer findITerm A] connect $leaf
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  dict set touched [$leaf getName] $leaf
  dict set touched [$buffered getName] $buffered
  lappend branches [list [$buffer getName] A [lmap inst $group {$inst getName}] [dict get $borrowed_port $unit]]
  puts $report "clock buffer [$buffer getName] on [$leaf getName] drives the [llength $group] registers of $unit at their centre"
}

# Balance each branch of the ECO's own against the tree, as the tree builder
# balances its branches: delay cells (ECO_DELAY_CELL) in front of the
# branch's first cell until its registers' mean late arrival at SS, on
# placement parasitics, comes within ECO_BALANCE_TOLERANCE of the mean over
# the release registers of its clock. Hung from the level above the leaves,
# the count's gate clocked its registers 136 ps earlier than on the leaf, and
# 51 ps before the mean (estimates on runs/45's patched database).
proc late_clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      # every path from the clock's rising edge: a clock pin sees no other
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> found]} continue
      if {$found ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || $time > $best} {
        set best $time
      }
    }
    $paths finish
  }
  return $best
}
proc mean_clock_arrival {names clock} {
  set sum 0.0
  foreach name $names {
    set plain [string map {\\[ [ \\] ]} $name]
    set pin [get_pins "[string map {[ \\[ ] \\]} $plain]/CLK"]
    if {[llength $pin] != 1} {
      error "eco: no single clock pin of $name"
    }
    set time [late_clock_arrival $pin $clock]
    if {$time eq ""} {
      error "eco: $name/CLK has no arrival of $clock"
    }
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $names]}]
}
if {[llength $branches]} {
  estimate_parasitics -placement
  sta::find_timing 1
  set new_pins [dict create]
  foreach name $registers {
    dict set new_pins "$name/CLK" 1
  }
  set targets [dict create]
  foreach clock [lsort -unique [lmap branch $branches {lindex $branch 3}]] {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $new_pins $pin_name]} continue
      set time [late_clock_arrival $pin $clock]
      if {$time eq ""} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    if {!$count} {
      error "eco: no release register clocked by $clock"
    }
    dict set targets $clock [expr {$sum / $count}]
    puts $report [format "clock balance: %s, mean late arrival %.1f ps at SS over %d release registers" $clock [dict get $targets $clock] $count]
  }
  set balance_index 0
  foreach branch $branches {
    lassign $branch first pin names clock
    set target [dict get $targets $clock]
    set cell [$block findInst [odb_name $first]]
    set start [mean_clock_arrival $names $clock]
    set mean $start
    set delays 0
    while {$mean < $target - $::env(ECO_BALANCE_TOLERANCE)} {
      if {$delays >= $::env(ECO_BALANCE_MAX)} {
        error [format "eco: the branch at %s is still %.1f ps early after %d delay cells" $first [expr {$target - $mean}] $delays]
      }
      set iterm [$cell findITerm $pin]
      set net [$iterm getNet]
      set delay [new_inst "[unit_of $first].eco_clock_delay$balance_index" $::env(ECO_DELAY_CELL)]
      incr balance_index
      incr delays
      [$delay findITerm A] connect $net
      $iterm disconnect
      $iterm connect [[$delay findITerm Y] getNet]
      $delay setLocation {*}[$cell getLocation]
      $delay setPlacementStatus PLACED
      dict set touched [$net getName] $net
      dict set touched [[$delay findITerm Y] getNet] [[$delay findITerm Y] getNet]
      set cell $delay
      set pin A
      estimate_parasitics -placement
      sta::find_timing 0
      set mean [mean_clock_arrival $names $clock]
    }
    puts $report [format "clock balance: the %d registers at %s from %.1f to %.1f ps with %d delay cells, against %.1f ps" \
      [llength $names] $first $start $mean $delays $target]
  }
}

# A delay cell in front of the scan input of each register that ECO_HOLD_LINKS
# names: a release scan link whose hold the new gate's load on its branch
# takes below zero, and that no master swap can mend within the setup margin.
foreach name $::env(ECO_HOLD_LINKS) {
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: ECO_HOLD_LINKS names $name, which the database does not have"
  }
  set old [[$inst findITerm SI] getNet]
  set into [delay_link $old "[unit_of $name].eco_scan_delay$delay_index" $inst]
  incr delay_index
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $into
  dict set touched [$into getName] $into
  lappend links [$inst getName]
  # A buffer on a link is no change of logic, so the frozen list leaves the
  # register out.
  puts $report "hold link: a delay cell on the release link in front of [$inst getName]"
}

# every new pin must be connected
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# legalize the new cells alone
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
# The rounding's half-bit cones (19,495 new cells against 7,165 removed) did
# not fit within the default 500 sites and 100 rows of their connections
# beside the feedforward multipliers: 702 cells found no site (runs/44).
set_channels hard
detailed_placement -max_displacement {2000 400}
set_channels soft

# Split the new loads off each release net that still has release loads and
# less than ECO_SPLIT_SLACK of setup slack, behind one buffer at its driver.
# The copied cones read carry and reset nets inside the release's update
# logic, and their wires slowed the release's own paths by up to 180 ps
# (runs/45).
estimate_parasitics -placement
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set candidates [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set candidates [$net getName] $net
  }
}
set split 0
set unnamed 0
foreach net [dict values $candidates] {
  set driver ""
  set release_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr release_loads
    }
  }
  if {$driver eq "" || !$release_loads || [dict exists $new_cells [[$driver getInst] getName]]} continue
  set source [[$driver getInst] getName]
  set pin [get_pins -quiet "$source/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    # report the nets whose driver the timer does not find by name
    puts "eco: no timing pin for $source/[[$driver getMTerm] getName], its new loads stay on the net"
    incr unnamed
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > $::env(ECO_SPLIT_SLACK)} continue
  set buffer [new_inst "[unit_of $source].eco_split_$split" $::env(ECO_SPLIT_BUFFER)]
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect $net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$output getName] $output
  dict set touched [$net getName] $net
  if {$split < 5} {
    puts "eco: split [llength $new_loads] new loads off [$net getName] (slack $slack at $source)"
  }
  incr split
}
puts "eco: new loads split off $split release nets of [dict size $candidates], $unnamed drivers not found by the timer"
set_channels hard
detailed_placement
set_channels soft

# Buffer the nets that the new loads overloaded, and legalize the buffers
# alone. A release net reused by function keeps the synthesized driver's
# name, so its new loads hang on the root of the tree that the release's
# repair built: two reset nets took 48 and 67 loads unbuffered, with slews of
# 1.4 ns and setup 1.2 ns short (runs/44).
# The repair's resizes of release cells are taken back, since a larger
# master would overlap its locked neighbours.
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [$inst getMaster]
}
estimate_parasitics -placement
repair_design
set buffers 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $known $name]} {
    lappend added $inst
    incr buffers
  } elseif {[dict exists $start_status $name] && [$inst getMaster] ne [dict get $known $name]} {
    $inst swapMaster [dict get $known $name]
    incr restored
  }
}
puts "eco: $buffers buffers from repair_design, $restored resized release cells restored"
set_channels hard
detailed_placement
set_channels soft

# Size and buffer the new cells for setup. They come at synthesis sizes and
# placed by their connections alone, and the copied update cones read over
# 600 ps short on the global route (runs/44). The release's cells and the
# nets that only they use are held, so that nothing changes on the release's
# own paths, which read up to 90 ps short on this estimate and met after the
# route (runs/43). Load splitting is left out: with the release's cells held
# it stopped with RSZ-3006 on a new net into them.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
estimate_parasitics -placement
report_worst_slack -max
repair_new_cells $new_names
set_channels hard
detailed_placement
set_channels soft

# Swap threshold voltages on what the legalization slowed, release cells
# included: a twin keeps its cell's outline and place, as in the timing ECO.
estimate_parasitics -placement
swap_vt
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect

# reroute the touched nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt

puts "eco: [dict size $touched] nets to route again"
puts $report "nets rerouted [dict size $touched]"
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report

# the scan links for the hold report
set file [open $::env(ECO_LINKS) w]
foreach name $links {
  puts $file $name
}
close $file

write_db $::env(OUTPUT)
