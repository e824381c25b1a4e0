# Shared stage procedures

# Routing layers for signals and clocks, kept in the database
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Read an SDC and stop on any object query that matches nothing. The queries
# are wrapped only while the file is read, since the tools' own Tcl expects
# empty results.
proc read_flow_sdc {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "sdc: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
  puts "sdc: read $path, every name matched"
}

# Stop on unconstrained endpoints, unclocked registers, loops and ports
# without a delay. Only the asynchronous inputs may go without an input delay,
# since their set_max_delay bounds them instead.
proc check_constraints {} {
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
               -loops -generated_clocks -no_output_delay]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {!$clean} {
    error "check_setup: the constraints leave paths untimed"
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[string match "Warning:*" $name] || $name eq ""} continue
    if {$name ni $::env(ASYNC_INPUTS)} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "check_setup: inputs without an input delay: $missing"
  }
  puts "check_setup: every endpoint is constrained"
}

# Make the channel blockages hard while logic is placed or legalized, and soft
# otherwise: the taps in the channels' rows count as illegal under a hard
# blockage, and later hold buffers need those rows. odb can only set a
# blockage soft, so each is made anew.
proc set_channels {kind} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$corners]
    if {$kind eq "soft"} {
      $blockage setSoft
    }
  }
}

# Stop on a macro that is unplaced, loose, off the manufacturing grid, outside
# the core or overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name1 x1 y1 x2 y2
      lassign $second name2 u1 v1 u2 v2
      if {[string compare $name1 $name2] >= 0} continue
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        lappend errors "$name1 overlaps $name2"
      }
    }
  }
  if {[llength $errors]} {
    error "macros: [join $errors {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin that is on no net or on a net of the wrong kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$errors < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr errors
      }
    }
  }
  if {$errors} {
    error "supply: $errors supply pins unconnected"
  }
  puts "supply: every supply pin is connected"
}

# Stop on a supply net that is not in one piece down to the cells.
proc check_grid {{floorplan 0}} {
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "grid: VDD and VSS pass check_power_grid"
}

# The scan twin of a plain flop master (DFFHQNx2_ASAP7_75t_L gives
# SDFHx2_ASAP7_75t_L), or "" for any other master. Both keep QN = !D when the
# scan enable is low, so the swap keeps every polarity.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master -> edge size flavour]} {
    return "SDF$edge${size}_$flavour"
  }
  return ""
}

# Whether an instance is a reset synchronizer stage that stays a plain flop
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
