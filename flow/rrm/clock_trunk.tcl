# Each shard pin is taken off the built tree and fed by a separate trunk from the root of the
# tree, padded until the mean insertion of the shard meets the mean of the top registers. The
# tree builder balances a shard pin with the earliest clock tree path of the shard view, which
# leaves the shard registers about 25 ps behind those of the top.
set block [ord::get_db_block]
set clock_port clk
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_step $::env(CLOCK_TRUNK_STEP)
set pad_cells $::env(CLOCK_PAD_CELLS)
set tolerance 3.0

# Insertion delay of a pin at the slow corner, without derates. The session holds both
# corners, so a pin's earliest arrival is the fast corner's, and the figure is taken from
# the latest arrival and the 5% late derate of the clock path.
proc insertion {pin} {
  expr {[get_property $pin arrival_max_rise] / 1.05}
}

# mean insertion of the top registers, as the clock check counts them
proc register_mean {block clock_port} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock_port] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [insertion $pin]}]
    incr count
  }
  expr {$sum / $count}
}

# earliest and latest clock tree path of a partition's view, rising
proc view_table {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set table {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock trunk: no ${kind}_clock_tree_path in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    dict set table index [split $index ,]
    dict set table $kind [split $values ,]
  }
  return $table
}

# partition insertion, the mean of both paths at the slew that reaches its pin
proc view_insertion {table slew} {
  set index [dict get $table index]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  set total 0.0
  foreach kind {min max} {
    lassign [lrange [dict get $table $kind] $i [expr {$i + 1}]] y0 y1
    set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {$total / 2}
}

# how far each shard's registers come before the top's mean
proc shard_early {shards table block clock_port} {
  set top_mean [register_mean $block $clock_port]
  set early {}
  foreach name [dict keys $shards] {
    set pin [get_pins $name/$clock_port]
    lappend early [expr {$top_mean - [view_insertion $table [get_property $pin slew_max_rise]] - [insertion $pin]}]
  }
  return $early
}

# removes tree cells left without loads, from a net up towards the root
proc prune_tree {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf* [$inst getName]]} break
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Inserts a delay cell before the given pins and keeps the size for which the merit
# script, run after each trial, comes out least.
proc insert_pad {block pins location name pad_cells merit} {
  set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  set pad_inst [$block findInst [get_full_name $pad]]
  set best ""
  set best_merit 1e9
  foreach cell $pad_cells {
    $pad_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set value [uplevel 1 $merit]
    if {$value < $best_merit} {
      set best $cell
      set best_merit $value
    }
  }
  $pad_inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return [get_full_name $pad]
}

# takes a delay cell out again, its loads back on its input net
proc remove_pad {block name} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# The trunks start behind the tree's root buffer, since the port's driver is weak, and
# the shards then share that buffer with the top's registers.
set port_net [[$block findBTerm $clock_port] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
  set root [$iterm getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    error "clock trunk: the port drives [$root getName], not a buffer"
  }
  foreach output [$root getITerms] {
    if {[$output isOutputSignal]} {
      set root_net [$output getNet]
    }
  }
}
set root_location [list [expr {[lindex [$root getLocation] 0] / 1000.0}] [expr {[lindex [$root getLocation] 1] / 1000.0}]]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
set table [view_table [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rrm_shard_slow.lib]]

# shard pins off the built tree
set shard_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rrm_shard"} {
    lappend shard_pins [$inst findITerm $clock_port]
  }
}
foreach pin $shard_pins {
  set old_net [$pin getNet]
  if {$old_net ne "NULL"} {
    $pin disconnect
    prune_tree $block $old_net
  }
}
# tree balance without the shard branches, by the stock repair
source $::env(CLOCK_REBALANCE_TCL)

# Trunks run from the root straight up or down to the row under the pin, then across,
# with a repeater every trunk_step microns and the last one under the pin.
set shards {}
foreach pin $shard_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / 1000.0}]
  set pin_y [expr {$pin_y / 1000.0}]
  $pin connect $root_net

  set turn_y [expr {$pin_y - 2 * $row_height}]
  set rise [expr {abs($turn_y - $port_y)}]
  set length [expr {$rise + abs($pin_x - $port_x)}]
  set segments [expr {max(1, int(ceil($length / $trunk_step)))}]
  # an inverter trunk needs an even count of stages, one more than its segments
  if {[string match *INV* $trunk_cell] && $segments % 2 == 0} {
    incr segments
  }
  set load "$name/$clock_port"
  for {set stage $segments} {$stage >= 0} {incr stage -1} {
    set along [expr {min($length * $stage / $segments, $length - $row_height)}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($turn_y > $port_y ? $along : -$along)}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $turn_y
    }
    # inserted as a buffer, then swapped for the trunk's cell, which may be an inverter
    set buffer [insert_buffer -buffer_cell [lindex $pad_cells end] -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name clk_trunk_${name}_$stage -net_name clk_trunk_${name}_$stage]
    [$block findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $trunk_cell]
    set load [get_full_name $buffer]/A
  }
  dict set shards $name [list head $load first $load pads 0]
}
detailed_placement
estimate_parasitics -placement

# delay on the top branch while the slowest trunk comes late
set trunk_heads {}
dict for {name shard} $shards {
  lappend trunk_heads [dict get $shard head]
}
for {set pads 0} {$pads < 10} {incr pads} {
  if {[tcl::mathfunc::min {*}[shard_early $shards $table $block $clock_port]] > -$tolerance} break
  set branches {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getName] ni $trunk_heads} {
      lappend branches [get_pins [$iterm getName]]
    }
  }
  set core [insert_pad $block $branches $root_location clk_core_$pads $pad_cells {
    expr {abs([tcl::mathfunc::min {*}[shard_early $shards $table $block $clock_port]])}
  }]
  set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $core/A]]]]
}

# Delay at the head of each trunk while its shard comes early, then the first stage
# sized for the last few picoseconds. Two passes, since each trunk's load on the root
# moves the top's registers a little.
foreach pass {1 2} {
  dict for {name shard} $shards {
    set head [dict get $shard head]
    set pads [dict get $shard pads]
    set pin [get_pins $name/$clock_port]
    set merit {expr {[register_mean $block $clock_port] - [view_insertion $table [get_property $pin slew_max_rise]] - [insertion $pin]}}
    while {$pads < 20} {
      set early [eval $merit]
      if {$early < $tolerance} break
      lassign [[$block findITerm $head] getAvgXY] found head_x head_y
      set pad [insert_pad $block [get_pins $head] [list [expr {$head_x / 1000.0}] [expr {$head_y / 1000.0}]] \
        clk_pad_${name}_$pads $pad_cells "expr {abs(\[$merit\])}"]
      if {abs([eval $merit]) >= $early} {
        remove_pad $block $pad
        break
      }
      set head $pad/A
      incr pads
    }
    dict set shards $name head $head
    dict set shards $name pads $pads

    set first [$block findInst [lindex [split [dict get $shard first] /] 0]]
    set best ""
    set best_error 1e9
    foreach cell $::env(CLOCK_TRIM_CELLS) {
      $first swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([eval $merit])}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $first swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
  }
}
detailed_placement

# balance as built, and the trunks kept from later repair
estimate_parasitics -placement
set top_mean [register_mean $block $clock_port]
puts [format "clock trunk: top registers' mean insertion %.1f ps" $top_mean]
dict for {name shard} $shards {
  set pin [get_pins $name/$clock_port]
  set slew [get_property $pin slew_max_rise]
  set inner [view_insertion $table $slew]
  puts [format "clock trunk: %s pin %.1f ps, slew %.1f ps, view insertion %.1f ps, %+.1f ps from the top's mean, %d pads" \
    $name [insertion $pin] $slew $inner [expr {[insertion $pin] + $inner - $top_mean}] [dict get $shard pads]]
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|pad|core)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
