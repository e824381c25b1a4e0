# Clock group balancing
#
# The tree builder balances the subtrees behind the clock gates against the
# ungated registers by estimate only. Here every register and SRAM clock pin
# is put in the group of the cell that roots its subtree (a clock gate, an
# SRAM's clock buffer, or the ungated register tree), each group's mean
# arrival is timed, and delay buffers go in front of the early groups' roots.

# The group root of a clock sink: the clock pin of the clock gate or SRAM
# clock buffer that it hangs from. An ungated register is its own leaf
# buffer's group when that buffer drives registers alone, else a group of one.
proc clock_group_root {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set registers_only 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match sram_clkbuf_* [$driver getName]]} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
          return $pin
        }
      }
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    if {$leaf eq ""} {
      set leaf [lindex $inputs 0]
      set registers_only 1
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[[$pin getMTerm] getName] ne "CLK" ||
            [string match ICG* [[[$pin getInst] getMaster] getName]]} {
          set registers_only 0
        }
      }
    }
    set net [[lindex $inputs 0] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
  }
  if {$leaf ne "" && $registers_only} {
    return $leaf
  }
  return $iterm
}

# Register and SRAM clock pins by group root
proc clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set sink 0
      if {$pin eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
        set sink 1
      }
      if {[[$inst getMaster] isBlock] && $pin in $::env(MACRO_CLOCK_PINS)} {
        set sink 1
      }
      if {!$sink || [$iterm getNet] eq "NULL"} continue
      set root [clock_group_root $iterm]
      if {$root eq ""} {
        error "balance: no group root above [$inst getName]/$pin"
      }
      dict lappend groups [[$root getInst] getName]/[[$root getMTerm] getName] \
        "[$inst getName]/$pin"
    }
  }
  return $groups
}

# Mean and spread of a group's rising clock arrivals
proc group_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

# Group arrivals of one clock, keyed by root pin
proc group_table {groups clock} {
  set table {}
  dict for {root pins} $groups {
    set clocks [get_property [get_pins [lindex $pins 0]] clocks]
    if {[get_name [lindex $clocks 0]] ne $clock} continue
    dict set table $root [group_arrival $pins]
  }
  return $table
}

# Delay the early groups of each clock toward the median clock gate group.
# The target is kept from the first pass, so that a group delayed past it
# does not raise it. The first pass puts in as many buffers as the shortfall
# takes at the nominal step, later passes one more where a group is still
# more than the tolerance early.
proc balance_clock_groups {clocks buffer step tolerance passes} {
  set groups [clock_groups]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added 0
  foreach clock $clocks {
    set target ""
    for {set pass 0} {$pass < $passes} {incr pass} {
      estimate_parasitics -placement
      set table [group_table $groups $clock]
      if {$target eq ""} {
        set means {}
        dict for {root figures} $table {
          if {[string match ICG* [[[[$block findITerm $root] getInst] getMaster] getName]]} {
            lappend means [lindex $figures 0]
          }
        }
        if {![llength $means]} break
        set means [lsort -real $means]
        set target [lindex $means [expr {[llength $means] / 2}]]
      }
      set early {}
      dict for {root figures} $table {
        set shortfall [expr {$target - [lindex $figures 0]}]
        if {$shortfall > $tolerance} {
          if {$pass == 0} {
            set count [expr {max(1, int(round($shortfall / $step)))}]
          } else {
            set count 1
          }
          lappend early $root $count
        }
      }
      puts [format "balance: %s pass %d, %d groups, target %.1f ps, %d early" \
              $clock $pass [dict size $table] $target [expr {[llength $early] / 2}]]
      if {![llength $early]} break
      foreach {root count} $early {
        set iterm [$block findITerm $root]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set index 0} {$index < $count} {incr index} {
          set name clkdly_$added
          insert_buffer -buffer_cell $buffer -load_pins [get_pins $root] -buffer_name $name \
            -net_name ${name}_net -location $location
          incr added
        }
      }
    }
  }
  puts "balance: $added delay buffers inserted"
}

# Print each clock's group table
proc report_clock_groups {clocks} {
  set groups [clock_groups]
  foreach clock $clocks {
    set table [group_table $groups $clock]
    set low ""
    set high ""
    dict for {root figures} $table {
      lassign $figures mean first last
      puts [format "group %-48s %5d pins  mean %6.1f  min %6.1f  max %6.1f" $root \
              [llength [dict get $groups $root]] $mean $first $last]
      if {$low eq "" || $first < $low} { set low $first }
      if {$high eq "" || $last > $high} { set high $last }
    }
    puts [format "groups: %s arrival from %.1f to %.1f ps, spread %.1f ps" $clock $low $high \
            [expr {$high - $low}]]
  }
}

# Split the registers of every clock gate with more than max_sinks of them
# into clusters by place, and give each further cluster a copy of the gate
# beside it, on the same clock, enable and scan enable. A large gate
# otherwise gets a deep subtree of its own, later than every other group.
proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} continue

    # cut the sinks into columns, then each column into clusters by height
    set clusters [expr {int(ceil(double($count) / $max_sinks))}]
    set columns [expr {int(ceil(sqrt($clusters)))}]
    set by_x [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $sinks]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      if {![llength $members]} continue
      set by_y [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
      }}} $members]
      set rows [expr {int(ceil(double([llength $by_y]) / $max_sinks))}]
      set per_row [expr {int(ceil(double([llength $by_y]) / $rows))}]
      for {set row 0} {$row < $rows} {incr row} {
        set cluster [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        if {[llength $cluster]} {
          lappend groups $cluster
        }
      }
    }

    # the first cluster keeps the gate, and each other gets a copy
    set index 0
    foreach cluster $groups {
      set sx 0
      set sy 0
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $cluster]}]
      set cy [expr {$sy / [llength $cluster]}]
      if {$index == 0} {
        $gate setLocation $cx $cy
        incr index
        continue
      }
      set name [$gate getName]_clone$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      [$copy findITerm GCLK] connect $clone_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $clone_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr index
      incr clones
    }
    puts "clone: [$gate getName] drives $count registers, now [llength $groups] gates"
  }
  global_connect
  puts "clone: $clones clock gate copies"
}
