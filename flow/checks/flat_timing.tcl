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

# The mode constraints are read once the clocks can be propagated, so that port budgets count
# from the built tree.
set ::clock_tree_built $::env(FLAT_CLOCKED)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKED)} {
  set_propagated_clock [all_clocks]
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
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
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

# The verdict rests on paths between registers, latches and macros, and port paths are only
# reported. Port budgets count from the mean clock arrival over every register of the linked
# design, which here takes in the shard registers as well, so port paths read differently from
# the sign-off run of the top, which judges them.
proc register_slack {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -group_path_count 1 -endpoint_path_count 1 -format end
  }
  set worst ""
  foreach {line value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

if {$::env(FLAT_CLOCKED)} {
  puts [format "port budgets count from a mean clock arrival of %.1f ps over %s" [mean_clock_arrival clk] \
    "every register of the flat design"]
}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set inner [register_slack $side]
  set item $check/$mode/$corner
  if {$inner eq ""} {
    result $item 0 "no path between registers was found"
    continue
  }
  set detail [format "between registers WNS %.1f ps; all paths WNS %.1f ps, TNS %.1f ps" \
    [expr {$inner == 0 ? 0.0 : $inner}] [expr {$worst == 0 ? 0.0 : $worst}] $total]
  if {$inner < 0 && $item in $pending} {
    puts [format "OPEN %-24s %s, listed in pending" $item $detail]
  } else {
    result $item [expr {$inner >= 0}] $detail
  }
  if {$worst < 0} {
    report_checks -path_delay $side -slack_max 0 -group_path_count 10 -endpoint_path_count 1 -format end
  }
  if {$inner < 0} {
    report_checks -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1
  }
}

finish
