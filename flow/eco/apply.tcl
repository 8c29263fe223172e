# the netlist difference of the change on the routed layout of release 1.0
# Cells are only added and pins only reconnected. A cell that the change leaves without use
# keeps its place and its inputs and loses its output, so that no start cell moves or goes.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the gate or port at the root of a clock net, past the tree's buffers and inverters
proc eco_clock_branch {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

# A net of the synthesized netlist is found by its driver, since the layout renames nets where it
# buffers them, and the driver's side of a buffered net carries the same signal.
proc eco_find_net {block name} {
  upvar #0 drivers drivers base_cells base_cells found found
  if {[dict exists $found $name]} {
    return [dict get $found $name]
  }
  if {[dict exists $drivers $name]} {
    lassign [dict get $drivers $name] inst_name pin
    if {$inst_name eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL"} {
        dict set found $name [$bterm getNet]
        return [$bterm getNet]
      }
    } else {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        dict set found $name [[$inst findITerm $pin] getNet]
        return [[$inst findITerm $pin] getNet]
      }
      if {$inst eq "NULL" && [dict exists $base_cells $inst_name]} {
        return [eco_copy_gate $block $name $inst_name $pin]
      }
    }
  }
  utl::error FLW 950 "ECO: net $name is not in the layout"
}

# A gate that the layout restructured away is laid again as in release 1.0's netlist.
proc eco_copy_gate {block name inst_name output} {
  upvar #0 base_cells base_cells found found copies copies prefix prefix
  lassign [dict get $base_cells $inst_name] master_name pins
  set master [[ord::get_db] findMaster $master_name]
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $master_name -> function
  set count [llength $copies]
  set inst [odb::dbInst_create $block $master ${prefix}_copy_[string tolower $function]_$count]
  set net [odb::dbNet_create $block ${prefix}_copy_net_$count]
  dict set found $name $net
  lappend copies $inst
  dict for {pin net_name} $pins {
    if {$pin eq $output} {
      [$inst findITerm $pin] connect $net
    } else {
      [$inst findITerm $pin] connect [eco_find_net $block $net_name]
    }
  }
  return $net
}

# difference
set cells {}
set pins {}
set unused {}
set drivers {}
set base_cells {}
set channel [open $::env(ECO_DIFFERENCE)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    cell {lappend cells [lrange $line 1 end]}
    pin {lappend pins [lrange $line 1 end]}
    unused {lappend unused [lrange $line 1 end]}
    driver {dict set drivers [lindex $line 1] [lrange $line 2 end]}
    base {dict set base_cells [lindex $line 1] [lrange $line 2 end]}
    default {utl::error FLW 951 "ECO: unknown line $line"}
  }
}
close $channel

# every net of release 1.0 that the difference names, found before any edit
set found {}
set copies {}
foreach entry $cells {
  foreach net_name [dict values [lindex $entry 2]] {
    if {![string match eco_net* $net_name]} {
      eco_find_net $block $net_name
    }
  }
}
foreach entry $pins {
  set net_name [lindex $entry 2]
  if {$net_name ne "" && ![string match eco_net* $net_name]} {
    eco_find_net $block $net_name
  }
}

# The layout's repair swaps like pins of a gate (A and C of an AND3, say), so each moved pin is
# found by the signal that it carried in release 1.0, traced back through the layout's buffers.
proc eco_root {net} {
  while {$net ne "NULL"} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc eco_old_net {block name} {
  upvar #0 drivers drivers
  if {![dict exists $drivers $name]} {
    return ""
  }
  lassign [dict get $drivers $name] inst_name pin
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    return [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return ""
  }
  return [[$inst findITerm $pin] getNet]
}

# the named pin first, then pins of its group (A1, A2, ...), then the other inputs
proc eco_pin_order {inst pin} {
  regexp {^([A-Z]+)([0-9]*)$} $pin -> group index
  set same {}
  set other {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq $pin} continue
    regexp {^([A-Z]+)([0-9]*)$} $name -> name_group name_index
    if {($index ne "" && $name_index ne "" && $name_group eq $group) || ($index eq "" && $name_index eq "")} {
      lappend same $name
    } else {
      lappend other $name
    }
  }
  concat [list $pin] $same $other
}

set claimed {}
set resolved {}
foreach entry $pins {
  lassign $entry name pin net_name old_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 955 "ECO: the kept cell $name is not in the layout"
  }
  set choice $pin
  set old_net [expr {$old_name eq "" ? "" : [eco_old_net $block $old_name]}]
  if {$old_net ne "" && $old_net ne "NULL"} {
    set want [eco_root $old_net]
    set choice ""
    foreach candidate [eco_pin_order $inst $pin] {
      if {[dict exists $claimed $name/$candidate]} continue
      set net [[$inst findITerm $candidate] getNet]
      if {$net ne "NULL" && [eco_root $net] eq $want} {
        set choice $candidate
        break
      }
    }
    if {$choice eq ""} {
      utl::error FLW 962 "ECO: no input of $name carries $old_name"
    }
    if {$choice ne $pin} {
      utl::info FLW 963 "ECO: $name/$pin of the netlist is $name/$choice in the layout"
    }
  }
  dict set claimed $name/$choice 1
  lappend resolved [list $name $choice $net_name]
}
set pins $resolved

# new nets, named for the change
set new_nets {}
set net_count 0
proc eco_target_net {block name} {
  upvar #0 new_nets new_nets net_count net_count prefix prefix
  if {[string match eco_net* $name]} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block ${prefix}_net_$net_count]
      incr net_count
    }
    return [dict get $new_nets $name]
  }
  upvar #0 found found
  return [dict get $found $name]
}

# nets whose pins change
set touched {}
proc eco_touch {net} {
  upvar #0 touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# unused cells keep their inputs and lose their outputs
foreach entry $unused {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "ECO: the unused cell $name is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# new cells; registers keep the name of the netlist, gates are named for the change
set scan_enable [$block findNet scan_en]
set added $copies
set flops {}
set gate_count 0
foreach entry $cells {
  lassign $entry name master_name connections
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name $name
  } elseif {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master_name]} {
    utl::error FLW 953 "ECO: no rule for the new register $name of $master_name"
  } else {
    set master [$db findMaster $master_name]
    regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $master_name -> function
    set inst_name ${prefix}_[string tolower $function]_$gate_count
    incr gate_count
  }
  if {$master eq "NULL"} {
    utl::error FLW 954 "ECO: no master for $name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict for {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_target_net $block $net_name]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
  lappend added $inst
}

# pins of kept cells on other nets
foreach entry $pins {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 955 "ECO: the kept cell $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  if {$net_name ne ""} {
    $iterm connect [eco_target_net $block $net_name]
  }
}

# Each new cell starts at the middle of the cells that it connects to, found over a few rounds
# because new cells also connect to each other.
set start {}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {$cell in $added} {
        lappend points $cell
      } else {
        lappend points [eco_center $cell]
      }
    }
  }
  dict set start $inst $points
}
set where {}
set core [$block getCoreArea]
foreach inst $added {
  dict set where $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach point [dict get $start $inst] {
      if {[llength $point] == 1} {
        set point [dict get $where $point]
      }
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    if {$count} {
      dict set where $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}

# Each new flop joins the chain link nearest to it whose two flops are on its own clock branch, so
# no lockup latch is needed. Its clock and scan enable come from the nearest flop of that branch.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
    lappend chain_flops $inst
  }
}
set stitched {}
foreach flop $flops {
  set branch [eco_clock_branch [[$flop findITerm CLK] getNet]]
  lassign [dict get $where $flop] x y
  set best ""
  set best_cost 0
  set nearest ""
  set nearest_distance 0
  foreach sink $chain_flops {
    if {[eco_clock_branch [[$sink findITerm CLK] getNet]] ne $branch} continue
    lassign [eco_center $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
    set scan_net [[$sink findITerm SI] getNet]
    if {$scan_net eq "NULL" || $scan_net eq [[$sink findITerm QN] getNet]} continue
    if {[string match scan_hold* [$scan_net getName]]} continue
    set source $scan_net
    set driver [eco_driver $source]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    set previous [$driver getInst]
    if {[eco_clock_branch [[$previous findITerm CLK] getNet]] ne $branch} continue
    lassign [eco_center $previous] px py
    # both new links count in full, because the flop's output also drives its own logic
    set cost [expr {$distance + abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $sink
      set best_cost $cost
    }
  }
  if {$best eq "" || $nearest eq ""} {
    utl::error FLW 956 "ECO: no chain link on the clock branch $branch for [$flop getName]"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_input [$best findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  $scan_input connect [[$flop findITerm QN] getNet]
  set units [$block getDbUnitsPerMicron]
  utl::info FLW 957 [format "ECO: %s on branch %s joins the chain ahead of %s (links %.1f um), clock from %s (%.1f um)" \
    [$flop getName] $branch [$best getName] [expr {double($best_cost) / $units}] [$nearest getName] \
    [expr {double($nearest_distance) / $units}]]
  lappend stitched [list [$flop getName] [$best getName] [[$nearest findITerm CLK] getNet]]
}

# starting places, not legal yet
foreach inst $added {
  $inst setLocation {*}[dict get $where $inst]
  $inst setPlacementStatus PLACED
}

# every net that the change touches has one driver
set faults 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm getSigType] eq "SIGNAL"} {
        utl::warn FLW 958 "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr faults
      }
      continue
    }
    set drivers [llength [lmap other [$net getITerms] {if {[$other isOutputSignal]} {set other} else continue}]]
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
      utl::warn FLW 959 "ECO: net [$net getName] has $drivers drivers"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 960 "ECO: $faults faults in the applied difference"
}

utl::info FLW 961 "ECO: [llength $added] cells added ([llength $flops] flops), [llength $unused] cells left without use, [llength $pins] pins moved, $net_count nets added"
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      eco_touch [$iterm getNet]
    }
  }
}
foreach entry $pins {
  set net [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  eco_touch $net
}
set channel [open $::env(ECO_CELLS) w]
foreach inst $added {
  puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel
set channel [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
write_db $::env(ECO_OUT)
