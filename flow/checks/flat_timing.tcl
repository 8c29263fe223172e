set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures 0

proc result {name pass detail} {
  upvar #0 failures failures
  if {$pass} {
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  upvar #0 failures failures
  if {$failures} {
    puts "flat timing check: $failures failed"
    exit 1
  }
  puts "flat timing check: all passed"
  exit 0
}

# libraries of the corner
# The partitions are linked from their netlists and not from their timing views.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    result inputs 0 "netlist $netlist is missing"
    finish
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The timer settings that time as sign-off does are sourced first. Sign-off times each input of a
# gate separately, and where the tool by default takes inputs that carry one signal as switching
# together, reconvergent logic reads slower than at sign-off.
if {[info exists ::env(FLAT_TIMER_TCL)] && $::env(FLAT_TIMER_TCL) ne ""} {
  if {![file readable $::env(FLAT_TIMER_TCL)]} {
    result inputs 0 "timer settings $::env(FLAT_TIMER_TCL) are missing"
    finish
  }
  source $::env(FLAT_TIMER_TCL)
  puts "timer settings from $::env(FLAT_TIMER_TCL)"
} else {
  puts "timer settings: the tool's own defaults"
}

# parasitics of top and partition copies
proc read_parasitics {} {
  set annotated {}
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend annotated top
  }
  foreach {block spef} $::env(FLAT_BLOCK_SPEF) {
    foreach inst [get_cells -filter "ref_name == $block" *] {
      if {$spef ne ""} {
        read_spef -path [get_full_name $inst] $spef
        lappend annotated [get_full_name $inst]
      }
    }
  }
  return $annotated
}
set annotated [read_parasitics]
set copies 0
foreach {block spef} $::env(FLAT_BLOCK_SPEF) {
  incr copies [llength [get_cells -filter "ref_name == $block" *]]
}
result inputs [expr {$copies > 0}] "$copies partition copies linked, parasitics on: [join $annotated {, }]"

# reference pins of the sign-off run
# The port budgets count from the pin that the sign-off run of the top took for each clock, the
# register of the top nearest the mean clock arrival over its own registers. The two timers differ
# by a fraction of a picosecond, which is enough for a recount to pick another register near that
# mean, and the derates on that register's clock path then move every port slack by a few
# picoseconds.
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
set case_stage [expr {[info exists ::env(FLAT_CASE_STAGE)] ? $::env(FLAT_CASE_STAGE) : "timing"}]
set reference_pins {}
if {$::env(FLAT_CLOCKED)} {
  set reference_sdc [expr {[info exists ::env(FLAT_REFERENCE_SDC)] ? $::env(FLAT_REFERENCE_SDC) : ""}]
  if {$reference_sdc eq "" || ![file readable $reference_sdc]} {
    result reference/$mode/$corner 0 "the sign-off constraints '$reference_sdc' are missing"
    finish
  }
  set channel [open $reference_sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[string first -reference_pin $line] < 0} {
      continue
    }
    if {![regexp {\s-clock \[get_clocks \{([^\}]+)\}\].*\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      result reference/$mode/$corner 0 "unparsed line in $reference_sdc: $line"
      finish
    }
    if {![dict exists $reference_pins $clock] || $pin ni [dict get $reference_pins $clock]} {
      dict lappend reference_pins $clock $pin
    }
  }
  puts "reference pins from $reference_sdc"
} else {
  puts "no reference pins before the clock tree, so the port budgets count from the clock edge"
}

# bad case on the reference, broken on purpose
# Such a case acts before the constraints are read, because they take their reference pins then.
if {$case ne "" && $case_stage eq "reference"} {
  source $case
}

# The arrival helper of the constraints looks its registers up by all_registers from its own
# namespace. A command of that name there hands it the sign-off pin of the clock alone, and the
# top's own registers, without those inside a partition copy, when the mean is taken below.
set partitions {}
foreach {block spef} $::env(FLAT_BLOCK_SPEF) {
  foreach inst [get_cells -filter "ref_name == $block" *] {
    lappend partitions [get_full_name $inst]/
  }
}
proc in_partition {name} {
  foreach prefix $::partitions {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}
set sign_off_pin_only 1
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers {args} {
  if {$::sign_off_pin_only} {
    set clock [get_name [lindex $args [lsearch -exact $args -rise_clock]+1]]
    if {![dict exists $::reference_pins $clock] || [llength [dict get $::reference_pins $clock]] != 1} {
      return {}
    }
    return [get_pins -quiet [dict get $::reference_pins $clock]]
  }
  lmap object [::all_registers {*}$args] {
    expr {[::in_partition [get_full_name $object]] ? [continue] : $object}
  }
}

# The mode constraints are read once the clocks can be propagated, so that port budgets count
# from the built tree.
set ::clock_tree_built $::env(FLAT_CLOCKED)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKED)} {
  set_propagated_clock [all_clocks]
}

# Every clock must have exactly one sign-off pin, and the constraints must have taken it.
if {$::env(FLAT_CLOCKED)} {
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set names [expr {[dict exists $reference_pins $clock] ? [dict get $reference_pins $clock] : {}}]
    if {[llength $names] != 1} {
      result reference/$mode/$corner 0 "$clock has [llength $names] reference pins in $reference_sdc instead of one: [join $names {, }]"
      finish
    }
    set pin [get_pins -quiet $names]
    if {[llength $pin] != 1} {
      result reference/$mode/$corner 0 "$clock: the sign-off reference pin $names is not in the flat netlist"
      finish
    }
    set taken [at_mean_arrival $clock]
    if {![dict exists $taken -reference_pin] || [get_full_name [dict get $taken -reference_pin]] ne [get_full_name $pin]} {
      result reference/$mode/$corner 0 "$clock: the constraints did not take the sign-off reference pin $names"
      finish
    }
  }
}

# The parasitics are read again, because the constraints set port loads after the first read and
# those loads are timed only after a second one.
read_parasitics

# The case analysis of the partition on its inner pins is applied under each instance path,
# because the mode settings on registers inside a partition hold in every copy.
if {$::env(FLAT_BLOCK_SDC) ne ""} {
  set channel [open $::env(FLAT_BLOCK_SDC)]
  set text [read $channel]
  close $channel
  foreach {block spef} $::env(FLAT_BLOCK_SPEF) {
    foreach inst [get_cells -filter "ref_name == $block" *] {
      foreach {line value pattern} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+\{([^\}]+)\}\]} $text] {
        set pins [get_pins -quiet [get_full_name $inst]/$pattern]
        result case:[get_full_name $inst] [expr {[llength $pins] > 0}] "$value on $pattern ([llength $pins] pins)"
        if {[llength $pins]} {
          set_case_analysis $value $pins
        }
      }
    }
  }
}

# macros with a typical view only, in the partitions too
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# bad case, broken on purpose
if {$case ne "" && $case_stage eq "timing"} {
  source $case
}

# pending misses, key flat_timing/ITEM
set pending {}
if {[file readable $::env(FLAT_PENDING)]} {
  set channel [open $::env(FLAT_PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^flat_timing/(\S+)\s} $line -> item]} {
      lappend pending $item
    }
  }
  close $channel
}

# reference of the port budgets
# The sign-off pin must stand near the mean arrival over the top's own registers in the flat
# timing. An offset of the reference moves every port budget of its clock by as much, so the
# limit is 3% of the clock's skew limit of 5% of its period, and at least 1 ps: 1 ps for the core
# clock, 30 ps for the test clock. The check also fails where a partition register is counted,
# because then the helper no longer takes its registers from the command above.
if {$::env(FLAT_CLOCKED)} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    result reference/$mode/$corner 0 "the arrival helper of the constraints has no sink list to read"
    finish
  }
  set sign_off_pin_only 0
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set pin [get_pins [dict get $reference_pins $clock]]
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] != 1} {
      result reference/$mode/$corner 0 "$clock: arrivals found for [dict size $sinks] analysis corners, one expected"
      continue
    }
    set arrivals [lindex [dict values $sinks] 0]
    if {![dict exists $arrivals $pin]} {
      result reference/$mode/$corner 0 "$clock: [get_full_name $pin] is no rising-edge register of the top here"
      continue
    }
    set inside 0
    foreach sink [dict keys $arrivals] {
      incr inside [in_partition [get_full_name $sink]]
    }
    set arrival [dict get $arrivals $pin]
    set mean [::clock_arrival::mean $arrivals]
    set offset [expr {abs($arrival - $mean)}]
    set offset_limit [expr {max(1.0, 0.0015 * [get_property [get_clocks $clock] period])}]
    result reference/$mode/$corner [expr {$inside == 0 && $offset <= $offset_limit}] \
      [format "%s %s, arrival %.2f ps, mean %.2f ps over %d registers of the top (%d in partitions), %.2f ps apart, limit %.1f ps" \
        $clock [get_full_name $pin] $arrival $mean [dict size $arrivals] $inside $offset $offset_limit]
  }
  set sign_off_pin_only 1
}

# The register items take paths between registers, latches and macros. The port items take every
# path from an input and to an output, against the budgets from the reference above.
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc judge {item slack detail} {
  upvar #0 pending pending
  if {$slack < 0 && $item in $pending} {
    puts [format "OPEN %-24s %s, listed in pending" $item $detail]
  } else {
    result $item [expr {$slack >= 0}] $detail
  }
}

proc shown {path} {
  lassign $path slack from to
  format "%.1f ps, %s to %s" [expr {$slack == 0 ? 0.0 : $slack}] $from $to
}

set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set inputs [list -from [all_inputs -no_clocks]]
set outputs [list -to [all_outputs]]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set inner [worst_path $side {*}$registers]
  set item $check/$mode/$corner
  if {![llength $inner]} {
    result $item 0 "no path between registers was found"
  } else {
    judge $item [lindex $inner 0] [format "between registers WNS %s; all paths WNS %.1f ps, TNS %.1f ps" \
      [shown $inner] [expr {$worst == 0 ? 0.0 : $worst}] $total]
  }
  if {$worst < 0} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 10 -endpoint_path_count 1 -format end
  }
  if {[llength $inner] && [lindex $inner 0] < 0} {
    report_checks -path_delay $side {*}$registers -digits 1
  }

  set from [worst_path $side {*}$inputs]
  set to [worst_path $side {*}$outputs]
  set item port_$check/$mode/$corner
  if {![llength $from] || ![llength $to]} {
    result $item 0 "no path from an input or none to an output was found"
    continue
  }
  judge $item [expr {min([lindex $from 0], [lindex $to 0])}] \
    "from inputs WNS [shown $from]; to outputs WNS [shown $to]"
  if {[lindex $from 0] < 0} {
    report_checks -path_delay $side {*}$inputs -slack_max 0 -format full_clock_expanded -digits 1
  }
  if {[lindex $to 0] < 0} {
    report_checks -path_delay $side {*}$outputs -slack_max 0 -format full_clock_expanded -digits 1
  }
}

finish
