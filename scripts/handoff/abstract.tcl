# sdeq abstract view

read_db $::env(INPUT)
set block [ord::get_db_block]

# The abstract writes the supply straps as pins only where the database has
# supply terminals on them, which the grid stage makes with -pins {M8 M9}.
foreach net $::env(SUPPLIES) {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne {M8 M9}} {
    error "abstract: $net has pin shapes on {$layers}, not on M8 and M9"
  }
  puts "abstract: $net pins on $layers"
}

write_abstract_lef $::env(OUTPUT)
puts "abstract: $::env(OUTPUT) written"
