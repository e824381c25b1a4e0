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

