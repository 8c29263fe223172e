set failures 0

# pending misses (key clock/ITEM) are printed as open and do not fail the check
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file readable $::env(CHECK_PENDING)]} {
  set channel [open $::env(CHECK_PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^clock/(\S+)\s} $line -> item]} {
      lappend pending $item
    }
  }
  close $channel
}

proc result {name pass detail} {
  upvar #0 failures failures pending pending
  if {$pass} {
    puts [format "PASS %-24s %s" $name $detail]
  } elseif {$name in $pending} {
    puts [format "OPEN %-24s %s, listed in pending" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  upvar #0 failures failures
  if {$failures} {
    puts "clock check: $failures failed"
    exit 1
  }
  puts "clock check: all passed"
  exit 0
}

# {min max mean} of a list
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc figures {values} {
  lassign [spread $values] low high mean
  format "min %.1f, max %.1f, mean %.1f ps over %d pins" $low $high $mean [llength $values]
}

if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# bad case, broken on purpose
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# built tree check
set clock_port $::env(CHECK_CLOCK)
set root [[$block findBTerm $clock_port] getNet]
set direct 0
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  set buffer 0
  foreach pattern $::env(CHECK_TREE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      set buffer 1
    }
  }
  if {[$iterm isInputSignal] && !$buffer} {
    incr direct
  }
}
set tree_sinks [expr {[llength [$root getITerms]] - $direct}]
result tree [expr {$direct <= 1}] "$clock_port drives $tree_sinks tree cells and $direct other pins"
if {$direct > 1} {
  finish
}

# propagated clocks with the layout's parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach rc $::env(CHECK_RC) {
  source $rc
}
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  puts "note: no parasitics given, wires are estimated from placement"
  estimate_parasitics -placement
}

# Insertion delay of a pin is taken as the mean of its early and late rising arrival, so that the
# derates widen neither skew nor insertion.
proc insertion {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# rising-edge registers of the core clock
# Clock gates and macros are not counted as sinks of the tree.
set registers {}
set sram_pins {}
set block_pins {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock_port] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match $::env(CHECK_GATE_CELLS) $ref] || $ref in [dict keys $::env(CHECK_BLOCKS)]} continue
  if {$ref in $::env(CHECK_SRAMS)} {
    lappend sram_pins [insertion $pin]
    continue
  }
  lappend registers [insertion $pin]
}
foreach {ref pin_name} $::env(CHECK_BLOCKS) {
  foreach cell [get_cells -quiet -filter "ref_name == $ref" *] {
    dict set block_pins [get_full_name $cell] [insertion [get_pins [get_full_name $cell]/$pin_name]]
  }
}
if {![llength $registers]} {
  result registers 0 "no register is clocked by $clock_port"
  finish
}
lassign [spread $registers] low high mean
puts "registers: [figures $registers]"
if {[llength $sram_pins]} {
  puts "SRAM clock pins: [figures $sram_pins]"
}

# The registers of a level may spread over twice 5% of the period, because sign-off holds every
# register on a port path within 5% of the period of the mean arrival.
set period [get_property [get_clocks $clock_port] period]
set limit [expr {2 * max(0.05 * $period, 30.0)}]
result skew/registers [expr {$high - $low <= $limit}] [format "%.1f ps, limit %.1f ps" [expr {$high - $low}] $limit]
if {[llength $sram_pins]} {
  lassign [spread $sram_pins] sram_low sram_high
  set offset [expr {max(abs($sram_low - $mean), abs($sram_high - $mean))}]
  result skew/srams [expr {2 * $offset <= $limit}] \
    [format "SRAM clock pins within %.1f ps of the registers' mean, limit %.1f ps" $offset [expr {$limit / 2}]]
}

# The planned insertion delay is only reported, because it is a budget for the level above and
# not a limit.
if {$::env(CHECK_INSERTION_PS) ne ""} {
  puts [format "insertion: mean %.1f ps against a planned %s ps" $mean $::env(CHECK_INSERTION_PS)]
}

# The arrival at the clock pin of each partition copy plus the insertion inside the partition must
# meet the top registers, because both sides of a boundary share port paths.
if {[dict size $block_pins]} {
  lassign $::env(CHECK_BLOCK_INSERTION) inner_low inner_high inner_mean
  dict for {name arrival} $block_pins {
    set offset [expr {$arrival + $inner_mean - $mean}]
    set early [expr {$arrival + $inner_low}]
    set late [expr {$arrival + $inner_high}]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    result balance/$name [expr {2 * abs($offset) <= $limit}] \
      [format "pin %.1f ps, with the partition's own %.1f ps its registers at %.1f ps, %+.1f ps from the top's mean, limit %.1f" \
        $arrival $inner_mean [expr {$arrival + $inner_mean}] $offset [expr {$limit / 2}]]
  }
  result skew/hierarchy [expr {$high - $low <= $limit}] \
    [format "%.1f ps over the top's registers and every partition's, limit %.1f ps" [expr {$high - $low}] $limit]
}

# figures for the level above
if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
  set channel [open $::env(CHECK_FIGURES) w]
  puts $channel [spread $registers]
  close $channel
}

finish
