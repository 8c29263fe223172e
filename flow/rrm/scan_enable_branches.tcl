# Each shard's scan_en pin is taken off the port's tree and driven by a repeater chain of its
# own from the port buffer. Through the tree the shard pins were reached about 1.7 ns after the
# port at the slow corner, and the shards add 1.4 ns, more than the 5 ns shift cycle leaves after
# the port's 2 ns budget.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeater $::env(SCAN_ENABLE_BRANCH_CELL)
set step $::env(SCAN_ENABLE_BRANCH_STEP)
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

# port buffer
set port_net [[$block findBTerm scan_en] getNet]
set loads [$port_net getITerms]
set root [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
  error "scan enable branches: scan_en does not enter through one buffer"
}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
set box [$root getBBox]
set root_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]

# macros, partitions and placement blockages
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}

# point at a distance along an L through a corner
proc along_l {from corner to distance} {
  lassign $from x0 y0
  lassign $corner x1 y1
  lassign $to x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance <= $first} {
    set share [expr {$first > 0 ? $distance / $first : 0.0}]
    return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
  set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set share [expr {($distance - $first) / $second}]
  list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]
}

# microns of an L that run over macros or blockages
proc blocked_length {from corner to length blocked units} {
  set total 0
  for {set distance 0.5} {$distance < $length} {set distance [expr {$distance + 1.0}]} {
    lassign [along_l $from $corner $to $distance] x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    foreach box $blocked {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr total
        break
      }
    }
  }
  return $total
}

# A chain ends two rows under its pin, since the shard pins face south. Of the two Ls from the
# port buffer, the one that runs less over macros and blockages is taken, x first where they tie.
set chain_nets {}
set repeaters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rrm_shard"} continue
  set name [$inst getName]
  set pin [$inst findITerm scan_en]
  lassign [$pin getAvgXY] found pin_x pin_y
  set end [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units - 2 * $row_height}]]
  $pin disconnect
  $pin connect $root_net

  lassign $root_point x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set corner [list $x1 $y0]
  set first x
  if {[blocked_length $root_point [list $x0 $y1] $end $length $blocked $units]
      < [blocked_length $root_point $corner $end $length $blocked $units]} {
    set corner [list $x0 $y1]
    set first y
  }

  # repeaters at even steps, the first beside the port buffer
  set count [expr {max(1, int(ceil($length / $step)))}]
  set load [get_pins $name/scan_en]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set location [along_l $root_point $corner $end [expr {$length * $index / $count}]]
    set buffer [insert_buffer -buffer_cell $repeater -load_pins $load -location $location]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set output [[$buffer_inst findITerm Y] getNet]
    $buffer_inst rename scan_en_branch_${name}_$index
    $output rename scan_en_branch_${name}_${index}_net
    $buffer_inst setPlacementStatus PLACED
    lappend repeaters $buffer_inst
    lappend chain_nets $output
    set load [get_pins [$buffer_inst getName]/A]
  }
  puts [format "scan enable branch: %s on %d repeaters over %.0f um, %s first" $name $count $length $first]
}

# The repairs that follow would take the chains back into the port's tree and size their
# repeaters down, because the layout constraints time no setup from scan_en.
foreach object [concat $chain_nets $repeaters] {
  $object setDoNotTouch 1
}
puts "scan enable branches: [llength $repeaters] repeaters, [llength $chain_nets] nets kept from repair"
