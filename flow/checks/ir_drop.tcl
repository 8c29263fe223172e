# static IR drop of one level in scan shift, from its layout and a shift-mode power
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
    puts "IR drop check: $failures failed"
    exit 1
  }
  puts "IR drop check: all passed"
  exit 0
}

# layout and libraries
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# scan shift: the mode's constraints with the enable held high
set ::clock_tree_built $::env(IR_CLOCKED)
read_sdc $::env(IR_SDC)
if {$::env(IR_CLOCKED)} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree yet, so register clock pins switch at ideal slew and no clock buffer is counted"
}
set_case_analysis 1 [get_ports $::env(IR_SCAN_ENABLE)]

# wire resistance for the grid, and capacitance where no parasitics are given
foreach rc $::env(IR_RC) {
  source $rc
}
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Every scan flop and lockup latch changes state in every shift cycle, as with a 0101 pattern
# on the chains. Functional inputs stand still; scan inputs toggle with the chains.
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports $::env(IR_SCAN_INPUTS)] -activity 1 -duty 0.5
set shifting {}
foreach pattern $::env(IR_SCAN_CELLS) {
  set shifting [concat $shifting [get_cells -quiet -filter "ref_name =~ $pattern" *]]
}
set outputs [get_pins -of_objects $shifting -filter "direction == output"]
set_power_activity -pins $outputs -activity 1 -duty 0.5
set periods [lmap clock [all_clocks] {get_property $clock period}]
result shifting [expr {[llength $shifting] > 0}] \
  [format "%d scan cells toggling in every cycle of %.0f ps" [llength $shifting] [tcl::mathfunc::min {*}$periods]]

# macros by their stated power, and partitions by their own shift power
set macro_power 0
foreach {master watts} $::env(IR_MACRO_POWER) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set macro_power [expr {$macro_power + $watts}]
      incr count
    }
  }
  result macro:$master [expr {$count > 0}] [format "%d instances at %.2f mW" $count [expr {$watts * 1e3}]]
}

# a bad case breaks the layout on purpose, to show that the check catches it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# power of the standard cells; the macros' own Liberty power gives way to the stated figures
with_output_to_variable text {report_power -digits 6}
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts $text
    result power 0 "no $group line in the power report"
    finish
  }
  dict set groups $group $total
}
set cell_power [expr {[dict get $groups Total] - [dict get $groups Macro]}]
set level_power [expr {$cell_power + $macro_power}]
result power [expr {$cell_power > 0}] [format "cells %.3f mW (registers %.3f, logic %.3f, clock %.3f), macros %.3f mW, level %.3f mW" \
  [expr {$cell_power * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] [expr {[dict get $groups Combinational] * 1e3}] \
  [expr {[dict get $groups Clock] * 1e3}] [expr {$macro_power * 1e3}] [expr {$level_power * 1e3}]]
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
  set channel [open $::env(IR_POWER_FILE) w]
  puts $channel $level_power
  close $channel
}

# Sources sit on the level's supply pins: a point at each pin's centre, as wide as the pin
# is long, or points along each pin at the pitch at which the level above lands on it.
proc write_sources {net voltage file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer $::env(IR_SOURCE_LAYER)
  set pitch [expr {round($::env(IR_SOURCE_PITCH) * $dbu)}]
  set channel [open $file w]
  set points 0
  set bterm [[ord::get_db_block] findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set long [expr {max([$box getDX], [$box getDY])}]
        if {$pitch <= 0} {
          puts $channel [format "%.3f, %.3f, %.3f, %g" [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] [expr {double($long) / $dbu}] $voltage]
          incr points
          continue
        }
        for {set step [expr {$pitch / 2}]} {$step < $long} {incr step $pitch} {
          if {[$box getDX] >= [$box getDY]} {
            set x [expr {[$box xMin] + $step}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$box yMin] + $step}]
          }
          puts $channel [format "%.3f, %.3f, %.3f, %g" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            $::env(IR_SOURCE_SIZE) $voltage]
          incr points
        }
      }
    }
  }
  close $channel
  return $points
}

# static drop per rail, against the level's share of the limit
set limit $::env(IR_LIMIT_PCT)
foreach {net voltage} [list $::env(IR_POWER_NET) $::env(IR_VDD) $::env(IR_GROUND_NET) 0] {
  set sources [write_sources $net $voltage $::env(IR_OUT)/$net.sources.csv]
  result sources/$net [expr {$sources > 0}] "$sources source points on $::env(IR_SOURCE_LAYER) pins"
  if {!$sources} continue
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.sources.csv \
    -voltage_file $::env(IR_OUT)/$net.voltage.rpt -error_file $::env(IR_OUT)/$net.error.rpt
  set worst 0.0
  set nodes 0
  set channel [open $::env(IR_OUT)/$net.voltage.rpt]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} continue
    incr nodes
    set drop [expr {abs($value - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  if {!$nodes} {
    result ir/$net 0 "no pin voltages in $::env(IR_OUT)/$net.voltage.rpt"
    continue
  }
  set percent [expr {100.0 * $worst / $::env(IR_VDD)}]
  result ir/$net [expr {$percent <= $limit}] [format "worst static drop %.2f mV at %d cell pins, %.3f%% of %.2f V, limit %.2f%%" \
    [expr {$worst * 1e3}] $nodes $percent $::env(IR_VDD) $limit]
}

finish
