# scan chains in placement order
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a port's net, or the net after the buffers that the placer put on the port
proc scan_past_buffers {net} {
  while {1} {
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# items ordered as a serpentine over their bounding box, in stripes about as tall as
# the items are apart along a stripe, each item as {x y payload}
proc scan_serpentine {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set stripes [expr {max(1, round(sqrt([llength $items] * double($height) / $width)))}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set stripe [expr {min($stripes - 1, int(double($y - $y0) * $stripes / $height))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] [lindex $item 2]]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc scan_lockup {block master name clock data location} {
  set latch [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# flops kept out of the chains
set exclusions {}
set channel [open [file join [file dirname [info script]] scan_exclusions.txt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> pattern]} {
    lappend exclusions $pattern
  }
}
close $channel

# chain flops and clock branches
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set excluded 0
  foreach pattern $exclusions {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    dict set flops [$inst getName] $inst
  }
}
if {[dict size $flops] < $chain_count} {
  utl::error FLW 911 "scan stitch: [dict size $flops] scan flops for $chain_count chains"
}

# A synchronizer's first stage is followed straight by its second, so that it feeds that
# flop alone and never ends a chain.
set second_stage {}
dict for {name inst} $flops {
  if {[regexp {^(.*sync[^.]*\.)stage1} $name -> prefix]} {
    set partners [dict keys $flops "[string map {[ \\[ ] \\]} $prefix]q*"]
    if {[llength $partners] != 1} {
      utl::error FLW 912 "scan stitch: no single second stage for $name"
    }
    set partner [dict get $flops [lindex $partners 0]]
    if {[[$inst findITerm CLK] getNet] ne [[$partner findITerm CLK] getNet]} {
      utl::error FLW 913 "scan stitch: $name and its second stage are on different clock branches"
    }
    dict set second_stage $name $partner
  }
}
set followers [lmap partner [dict values $second_stage] {$partner getName}]

# units of one flop, or of a synchronizer's two stages, grouped by branch
set branches {}
dict for {name inst} $flops {
  if {$name in $followers} continue
  set unit [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend unit [dict get $second_stage $name]
  }
  dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list {*}[scan_center $inst] $unit]
}

# branches in a serpentine of their centres, each walked as a separate serpentine and turned
# to start next to the end of the branch before it
set centres {}
dict for {branch units} $branches {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  lappend centres [list [expr {round($x / [llength $units])}] [expr {round($y / [llength $units])}] $branch]
}
set order {}
set last {}
foreach branch [scan_serpentine $centres] {
  set walk [scan_serpentine [dict get $branches $branch]]
  if {$last ne ""} {
    lassign $last x y
    lassign [scan_center [lindex $walk 0 0]] x0 y0
    lassign [scan_center [lindex $walk end end]] x1 y1
    if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
      set walk [lreverse $walk]
    }
  }
  lappend order {*}$walk
  set last [scan_center [lindex $order end end]]
}

# balanced cuts, between units
set total [dict size $flops]
set chains {}
set chain {}
set count 0
foreach unit $order {
  lappend chain $unit
  incr count [llength $unit]
  if {$count >= round(double([llength $chains] + 1) * $total / $chain_count) && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Each shard chain ends at the lockup latch that drives its scan_out pin. At the top, the RTL
# ties each top chain's head to its tail, so the chain runs from its scan_in pin to the loads
# of that pin's net, which go on to the scan_out register and to shard 0 in serial mode.
set clock_port [[$block findBTerm clk] getNet]
set lockups 0
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set head_port [$block findBTerm "scan_in\[$index\]"]
  set tail_port [$block findBTerm "scan_out\[$index\]"]
  if {$head_port eq "NULL" || $tail_port eq "NULL"} {
    utl::error FLW 914 "scan stitch: no scan_in or scan_out port $index"
  }
  set head [scan_past_buffers [$head_port getNet]]

  set end_latch ""
  set driver [scan_driver [$tail_port getNet]]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "" && [string match DLL* [[[$driver getInst] getMaster] getName]]} {
    set end_latch [$driver getInst]
    if {[[$end_latch findITerm D] getNet] ne $head} {
      utl::error FLW 915 "scan stitch: [$end_latch getName] is not fed by scan_in\[$index\]"
    }
    set tail_loads [list [$end_latch findITerm D]]
  } else {
    set tail_loads [lmap iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    foreach iterm $tail_loads {
      if {[regexp {^(DFF|SDF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 916 "scan stitch: scan_in\[$index\] reaches the flop [[$iterm getInst] getName]"
      }
    }
  }

  # the chain runs toward its tail, so that its last flop is the one nearer the tail loads
  lassign [scan_center [[lindex $tail_loads 0] getInst]] x y
  lassign [scan_center [lindex $chain 0 0]] x0 y0
  lassign [scan_center [lindex $chain end end]] x1 y1
  if {abs($x1 - $x) + abs($y1 - $y) > abs($x0 - $x) + abs($y0 - $y)} {
    set chain [lreverse $chain]
  }
  set chain [concat {*}$chain]
  lset chains $index $chain

  # stitch, with a lockup latch on the launching branch at each change of branch
  set data $head
  set previous ""
  set chain_lockups 0
  foreach flop $chain {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      lassign [scan_center $previous] x0 y0
      lassign [scan_center $flop] x1 y1
      set data [scan_lockup $block $lockup_master scan_chain_${index}_lockup_$chain_lockups \
        [[$previous findITerm CLK] getNet] $data [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
      incr chain_lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $data
    set data [[$flop findITerm QN] getNet]
    set previous $flop
  }

  # tail of a top chain to the scan_out register, on the branch of the clock port itself
  if {$end_latch eq "" && [[$previous findITerm CLK] getNet] ne $clock_port} {
    set data [scan_lockup $block $lockup_master scan_chain_${index}_lockup_$chain_lockups \
      [[$previous findITerm CLK] getNet] $data [scan_center $previous]]
    incr chain_lockups
  }
  foreach iterm $tail_loads {
    $iterm disconnect
    $iterm connect $data
  }
  incr lockups $chain_lockups
  lappend report "$index:[llength $chain]/$chain_lockups"
}
global_connect

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 917 "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
utl::info FLW 918 "scan stitch: chain:flops/lockups $report"
