# Clock tree figures

source flow/scripts/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# check the settings before the long reads
foreach name {INPUT OUTPUT SPEF CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT MACRO_CLOCK_PINS SLOW_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    error "clock: setting $name is not given"
  }
}
if {![file readable $::env(INPUT)]} {
  error "clock: cannot read the database $::env(INPUT)"
}
set spef $::env(SPEF)
if {$spef ne "" && ![file readable $spef]} {
  error "clock: cannot read the SPEF $spef"
}
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set started [clock seconds]

# read the slow corner alone
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]
puts "clock: $::env(INPUT) read, [llength [$block getInsts]] instances"

# Read the extracted parasitics, or none at all. A placement estimate would
# pass for extraction in the figures, so it is never made here.
if {$spef eq ""} {
  puts "clock: no SPEF given, so the wires carry no parasitics"
} else {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock: no annotation summary after reading $spef"
  }
  puts "clock: $spef read, $unannotated drivers unannotated"
}

# constraints with propagated clocks
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
sta::find_timing 1

# Stop on a driver in the clock network that the SPEF leaves out, wholly or in
# part, because its wire would add nothing to the arrivals. Unloaded outputs,
# such as those of the tree's dummy loads, are the usual unannotated drivers
# and do not matter.
if {$spef ne ""} {
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found } $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "clock: cannot find the unannotated driver $name"
    }
    if {![sta::is_clock $pin] || [$pin net] eq "NULL"} continue
    set pins [[$pin net] pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend bare $name
        break
      }
    }
    $pins finish
  }
  if {[llength $bare]} {
    error "clock: [llength $bare] clock drivers without parasitics, such as [lindex $bare 0]"
  }
  puts "clock: every clock driver has parasitics"
}

# collect the SRAM clock pins and the register clock pins
set macros {}
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    incr flops
  }
}
set sinks {}
foreach name $macros {
  set inst [sta::find_instance $name]
  foreach port $::env(MACRO_CLOCK_PINS) {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} {
      error "clock: $name has no pin $port"
    }
    lappend sinks [list $pin SRAM]
  }
}
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] in $macros} continue
  lappend sinks [list $pin register]
  incr registers
}

# A flop master without a Liberty view drops out of the timing graph, and its
# pins out of the figures, so the two counts must agree.
if {$registers != $flops} {
  error "clock: the database holds $flops flops but timing finds $registers register clock pins"
}
puts "clock: [llength $sinks] clock pins, $registers on registers and\
  [expr {[llength $sinks] - $registers}] on [llength $macros] SRAMs, $gates clock gates in the tree"

# Late arrival of each clock's rising edge at a pin, in seconds, as in setup
# analysis with the SDC's derates. Early arrivals are left aside, because they
# differ by more than the derates: the views give each pin a smaller
# capacitance for them.
proc rising_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

# arrivals by clock, in ps
set arrivals {}
set kinds {}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set found [rising_arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $found {
    dict lappend arrivals $clock [list $name [expr {$time * 1e12}]]
    dict incr kinds $clock,$kind
  }
}

# figures, one line each
set figures {}
set failures {}
proc figure {key value {text ""}} {
  global figures
  lappend figures "$key $value"
  if {$text ne ""} {
    puts "clock: $text"
  }
}
figure database $::env(INPUT)
figure spef_ss [expr {$spef eq "" ? "none" : $spef}]
figure corner SS
figure arrivals late
figure clock_pins [llength $sinks]
figure clock_gates $gates
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $arrivals $clock]} {
    puts "clock: $clock: reaches no register or SRAM clock pin: FAILED"
    lappend failures "$clock unused"
    continue
  }
  set pins [lsort -real -index 1 [dict get $arrivals $clock]]
  set times [lmap entry $pins {lindex $entry 1}]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$last - $first}]
  set register_count [expr {[dict exists $kinds $clock,register] ? [dict get $kinds $clock,register] : 0}]
  set sram_count [expr {[dict exists $kinds $clock,SRAM] ? [dict get $kinds $clock,SRAM] : 0}]
  figure ${clock}_pins [llength $pins] "$clock: [llength $pins] pins, $register_count on registers, $sram_count on SRAMs"
  figure ${clock}_register_pins $register_count
  figure ${clock}_sram_pins $sram_count
  figure ${clock}_insertion_min_ps [format %.1f $first] [format "%s: insertion min %.1f ps" $clock $first]
  figure ${clock}_insertion_mean_ps [format %.1f $mean] [format "%s: insertion mean %.1f ps" $clock $mean]
  set verdict [expr {$last <= $insertion_limit ? "ok" : "FAILED"}]
  figure ${clock}_insertion_max_ps [format %.1f $last] \
    [format "%s: insertion max %.1f ps, limit %s ps: %s" $clock $last $insertion_limit $verdict]
  if {$verdict ne "ok"} {
    lappend failures "$clock insertion"
  }
  set verdict [expr {$skew <= $skew_limit ? "ok" : "FAILED"}]
  figure ${clock}_skew_ps [format %.1f $skew] \
    [format "%s: skew %.1f ps, limit %s ps: %s" $clock $skew $skew_limit $verdict]
  if {$verdict ne "ok"} {
    lappend failures "$clock skew"
  }

  # name the extremes
  set count [expr {min(5, [llength $pins])}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pins $index] name time
    figure ${clock}_earliest_[expr {$index + 1}] [format "%s %.1f" $name $time] \
      [format "%s: earliest %d %.1f ps %s" $clock [expr {$index + 1}] $time $name]
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pins end-$index] name time
    figure ${clock}_latest_[expr {$index + 1}] [format "%s %.1f" $name $time] \
      [format "%s: latest %d %.1f ps %s" $clock [expr {$index + 1}] $time $name]
  }
}

figure unclocked_pins [llength $unclocked] "[llength $unclocked] of [llength $sinks] register and SRAM clock pins unclocked"
foreach name [lrange $unclocked 0 9] {
  puts "clock: unclocked $name"
}
if {[llength $unclocked]} {
  lappend failures unclocked
}

# write the figures, then the verdict
figure insertion_limit_ps $insertion_limit
figure skew_limit_ps $skew_limit
figure verdict [expr {[llength $failures] ? "fail" : "pass"}]
file mkdir [file dirname $::env(OUTPUT)]
set file [open $::env(OUTPUT) w]
puts $file [join $figures "\n"]
close $file
puts "clock: figures in $::env(OUTPUT), [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  puts "clock: FAILED ([join $failures {, }])"
  exit 1
}
puts "clock: every figure within its limit"
