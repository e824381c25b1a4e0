# Procedures of the routed-database ECO, shared by its two sessions

# The SLVT twin of a master, or "" where there is none
proc slvt_twin {name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [[ord::get_db] findMaster "${stem}SL"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# The next slower twin of a master (SLVT to LVT, LVT to RVT), or ""
proc slower_twin {name} {
  set slower {SL L L R}
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
    set twin [[ord::get_db] findMaster "${stem}[dict get $slower $flavour]"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# Stop unless two masters have the same size and the same pin shapes, so
# that a swap leaves every routed wire on its pin.
proc check_same_footprint {old new} {
  set what "[$old getName] and [$new getName]"
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $what differ in size"
  }
  set old_pins [lsort [lmap m [$old getMTerms] {$m getName}]]
  set new_pins [lsort [lmap m [$new getMTerms] {$m getName}]]
  if {$old_pins ne $new_pins} {
    error "eco: $what have different pins"
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    set old_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend old_shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set new_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend new_shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $old_shapes] ne [lsort $new_shapes]} {
      error "eco: $what differ in the shapes of pin [$mterm getName]"
    }
  }
}


# One round of hold fixing: on each path within margin (ps) of failing hold,
# the cell whose output has the most setup slack, at least guard (ps), takes
# its slower twin. The paths' pins are read before any slack, since a slack
# query can rebuild the timing graph under the paths. Returns the count of
# endpoints and a list of instances with the masters that they had.
proc slow_hold_paths {margin guard} {
  set failing [find_timing_paths -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin]
  set endpoints [llength $failing]
  set drivers {}
  foreach path_end $failing {
    set pins {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_driver]} {
        lappend pins $pin
      }
    }
    lappend drivers $pins
  }

  # the cell to slow on each path, chosen before any swap
  set chosen [dict create]
  foreach pins $drivers {
    set best ""
    foreach pin $pins {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [catch {$term getInst} inst]} continue
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[slower_twin [$master getName]] eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} {
        set slack 1e30
      }
      if {$slack < $guard} continue
      if {$best eq "" || $slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen $best 1
    }
  }

  set changed {}
  foreach inst [dict keys $chosen] {
    set master [$inst getMaster]
    set twin [slower_twin [$master getName]]
    check_same_footprint $master $twin
    lappend changed $inst $master
    $inst swapMaster $twin
  }
  return [list $endpoints $changed]
}
