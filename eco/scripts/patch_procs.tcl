# Functional ECO helpers

# the net that a plan reference names
proc plan_net {ref user} {
  global block new_nets tie_nets
  set words [regexp -all -inline {\S+} $ref]
  switch -- [lindex $words 0] {
    new {
      set key [lindex $words 1]
      if {![dict exists $new_nets $key]} {
        error "eco: the plan uses $key before it creates it"
      }
      return [dict get $new_nets $key]
    }
    db {
      foreach {name pin} [lsearch -all -inline -not -exact [lrange $words 1 end] |] {
        set inst [$block findInst [odb_name $name]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        return [$iterm getNet]
      }
      error "eco: none of '[lrange $words 1 end]' is in the database"
    }
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $words 1]"
      }
      # Copied logic reads an input behind the release's input buffer, as
      # every released load does, so that the port drives one pin.
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    tie {
      set value [lindex $words 1]
      if {![dict exists $tie_nets $value]} {
        set master [expr {$value ? [lindex $::env(TIE_HI) 0] : [lindex $::env(TIE_LO) 0]}]
        set pin [expr {$value ? [lindex $::env(TIE_HI) 1] : [lindex $::env(TIE_LO) 1]}]
        set tie [new_inst "[unit_of $user].eco_tie$value" $master]
        set net [odb::dbNet_create $block "[unit_of $user].eco_tie${value}_net"]
        [$tie findITerm $pin] connect $net
        dict set tie_nets $value $net
      }
      return [dict get $tie_nets $value]
    }
  }
  error "eco: cannot read the reference '$ref'"
}

# A plan's name as the database spells it, with its brackets escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the unit of an instance name, its first level
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# create an instance of the ECO, and a net on each output
proc new_inst {name master_name} {
  global block new_nets added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst [odb_name $name]] ne "NULL"} {
    error "eco: the database already has an instance $name"
  }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [odb::dbNet_create $block "[unit_of $name].eco_net_[llength [dict keys $new_nets]]"]
    $iterm connect $net
    dict set new_nets "$name.$pin" $net
  }
  lappend added $inst
  return $inst
}

# Remove the cells that drive nothing, from the given nets backwards.
# Only combinational cells and ties go; registers, clock gates, macros
# and ports stay.
proc sweep {nets} {
  global block removed
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeregfile|TAPCELL|FILLER|DECAP)} $master] || [[$driver getMaster] isBlock]} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set other [$iterm getNet]
      if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} {
        set live 1
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set dead [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $dead
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      lappend queue $input
    }
  }
}

# The nets of a clock tree that clock sinks of the given masters (SDF* for
# registers): from a net, through the tree's buffers, never through a clock
# gate.
proc clock_leaves {root {sink_pattern *}} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [string match $sink_pattern [$master getName]]} {
        incr sinks
      } elseif {$pin eq "A" && [string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf nearest to a point, each sink on it counting as a micrometre
proc nearest_leaf {leaves x y} {
  global dbu
  set best ""
  set best_cost 0
  foreach net $leaves {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set cost [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu) + $sinks}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf found"
  }
  return $best
}

# the net that drives a clock leaf's buffer: the level above the leaf
proc leaf_parent {leaf} {
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco: the clock leaf [$leaf getName] has no buffer to hang a branch above"
  }
  return [[$driver findITerm A] getNet]
}

# the centre of an instance's placed neighbours, over its nets
# A net of n other placed pins weighs 1/n in all, so that a select shared
# by a bank of registers does not draw its gates to the bank's centre.
proc neighbour_centre {inst} {
  set xs 0.0
  set ys 0.0
  set weights 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    set peers {}
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lappend peers [$peer getLocation]
    }
    if {![llength $peers]} continue
    set weight [expr {1.0 / ([llength $peers] * [llength $peers])}]
    foreach location $peers {
      lassign $location x y
      set xs [expr {$xs + $weight * $x}]
      set ys [expr {$ys + $weight * $y}]
      set weights [expr {$weights + $weight}]
    }
  }
  if {$weights == 0.0} {
    return ""
  }
  return [list [expr {int($xs / $weights)}] [expr {int($ys / $weights)}]]
}

# whether a net reaches only scan inputs, through buffers
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} continue
    if {$pin eq "A" && [string match {BUF*} [[$load getMaster] getName]] &&
        [scan_only [[$load findITerm Y] getNet]]} continue
    return 0
  }
  return 1
}

# Size and buffer the new cells for setup, with every release cell and every
# net that only release cells use held, and put the buffers that it adds on
# the list of new cells. A larger master of a release cell would overlap its
# locked neighbours, so a release cell keeps only a swap to a twin of its own
# outline.
proc repair_new_cells {new_names} {
  global block added
  set held_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set new_pin 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        set new_pin 1
        break
      }
    }
    if {!$new_pin} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] [$inst getMaster]
    if {![dict exists $new_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -sequence "vt_swap,sizeup,buffer" -repair_tns 100 \
    -max_iterations 3000
  set buffers 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name]} {
      lappend added $inst
      incr buffers
    } elseif {![dict exists $new_names $name] && [$inst getMaster] ne [dict get $known $name]} {
      set was [dict get $known $name]
      if {[[$inst getMaster] getWidth] != [$was getWidth]} {
        $inst swapMaster $was
        incr restored
      }
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max
  report_tns
  puts "eco: $buffers buffers from repair_timing, $held_nets nets held, $restored resized release cells restored"
}

# Swap threshold voltages for setup on every cell, and fail on any other
# change: a release cell may take only a twin of its own outline.
proc swap_vt {} {
  global block
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] [$inst getMaster]
  }
  report_worst_slack -max
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -sequence "vt_swap" -repair_tns 100 \
    -max_iterations 3000
  set swaps 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name]} {
      error "eco: the threshold swaps added $name"
    }
    set was [dict get $known $name]
    if {[$inst getMaster] ne $was} {
      # A swap to a master of another width would need the placement again:
      # it is taken back (one in the first try of runs/46).
      if {[[$inst getMaster] getWidth] != [$was getWidth]} {
        puts "eco: the swap of $name from [$was getName] to [[$inst getMaster] getName] changes its width, taken back"
        if {![$inst swapMaster $was]} {
          error "eco: cannot take back the swap of $name"
        }
        incr undone
        continue
      }
      incr swaps
    }
  }
  puts "eco: $undone swaps taken back"
  if {[dict size $known] != [llength [$block getInsts]]} {
    error "eco: the threshold swaps removed cells"
  }
  report_worst_slack -max
  report_tns
  puts "eco: $swaps threshold swaps"
}
