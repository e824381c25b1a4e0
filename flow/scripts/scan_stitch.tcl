# Scan chain stitching by location

# The clock port that a register pin hangs from, through clock gates and
# buffers. Each net's answer is kept, since a clock net has thousands of pins.
set clock_ports [dict create]
proc clock_port {iterm} {
  global clock_ports
  set start [$iterm getNet]
  if {$start ne "NULL" && [dict exists $clock_ports [$start getName]]} {
    return [dict get $clock_ports [$start getName]]
  }
  set net $start
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_ports [$start getName] [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no clock port found for [[$iterm getInst] getName]"
}

# Remove an instance whose outputs drive nothing, and then whatever drove
# only that instance (the tie cell and buffers behind a scan output).
proc remove_dangling {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      $pin disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $driver ne ""} {
      remove_dangling $driver
    }
  }
}

# Order flops along a serpentine: bands of about the square root of their
# count, sorted by y, each band walked in x, alternately east and west.
proc serpentine {flops} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 $located]
  set band [expr {max(1, int(ceil(sqrt([llength $located]))))}]
  set ordered {}
  set east 1
  for {set first 0} {$first < [llength $located]} {incr first $band} {
    set row [lsort -integer -index 1 [lrange $located $first [expr {$first + $band - 1}]]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 0]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# The flop that a synchronizer's first stage feeds, through buffers or
# inverters. It is found by connection, because synthesis names the second
# stage after the wrapper's output port.
proc sync_partner {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[string match SDF* [[$load getMaster] getName]] && [[$pin getMTerm] getName] eq "D"} {
        return $load
      }
      set next $load
    }
    if {$next eq ""} break
    set net "NULL"
    foreach pin [$next getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  error "scan: no second stage found after [$inst getName]"
}

# Split flops into chains of even length: vertical stripes by x, each walked
# as a serpentine. A synchronizer's second stage follows its first, so a
# chain never ends on a first stage and a first stage feeds only its second.
proc make_chains {flops count} {
  set partner [dict create]
  set second [dict create]
  foreach inst $flops {
    if {[string match *_sync.stage1_q* [$inst getName]]} {
      set next [sync_partner $inst]
      dict set partner [$inst getName] $next
      dict set second [$next getName] 1
    }
  }
  set placed {}
  foreach inst $flops {
    if {[dict exists $second [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach entry [lrange $placed $first $last] {
      lappend stripe [lindex $entry 0]
    }
    set ordered {}
    foreach inst [serpentine $stripe] {
      lappend ordered $inst
      if {[dict exists $partner [$inst getName]]} {
        lappend ordered [dict get $partner [$inst getName]]
      }
    }
    lappend chains $ordered
  }
  return $chains
}

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
foreach port [dict keys $domains] {
  if {$port ni {clk pclk}} {
    error "scan: flops on clock port $port, which has no chain"
  }
}

# chains 0 to 6 on clk, then chain 7 on pclk
set chains [concat \
  [make_chains [dict get $domains clk] $::env(SCAN_CLK_CHAINS)] \
  [make_chains [dict get $domains pclk] $::env(SCAN_PCLK_CHAINS)]]

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no scan_in or scan_out port for chain $index"
  }
  if {![llength $chain]} {
    error "scan: chain $index is empty"
  }

  # scan_in, through each flop's QN, to the next SI
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName].scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties each scan output low through a buffer: feed that buffer
  # from the chain instead, or hang the port on the chain if it has none.
  set port_net [$scan_out getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  set buffer [expr {$driver ne "" ? [[$driver getInst] findITerm A] : "NULL"}]
  if {$buffer ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set old [$buffer getNet]
    $buffer disconnect
    $buffer connect $previous
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal] && [llength [$old getITerms]] == 1} {
        remove_dangling [$pin getInst]
      }
    }
  } else {
    if {$driver ne ""} {
      set inst [$driver getInst]
      $driver disconnect
      remove_dangling $inst
    }
    $scan_out disconnect
    $scan_out connect $previous
  }

  set clock [clock_port [[lindex $chain 0] findITerm CLK]]
  puts "scan: chain $index on $clock, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
