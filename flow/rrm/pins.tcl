set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]

set edge_layer M4
set south_layer M5

proc port_order { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command port_order $names]
}

# track positions of a layer across its direction, in dbu
proc track_grid { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# one pin per port, spread evenly over [low, high) along the edge, each on a separate track
proc place_row { names layer_name edge low high } {
  lassign [track_grid $layer_name] origin pitch
  set step [expr {double($high - $low) / [llength $names]}]
  set last -1
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set track [expr {round(($along - $origin) / $pitch)}]
    if { $track <= $last } {
      set track [expr {$last + 1}]
    }
    set last $track
    place_edge_pin $name $layer_name $edge [expr {$origin + $track * $pitch}]
    incr index
  }
}

proc place_edge_pin { name layer_name edge along } {
  set pin_length 0.5
  set die [[ord::get_db_block] getDieArea]
  set notch_x [expr {[$die xMin] + [$die dx] / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set half [expr {$pin_length / 2}]
  set along [expr {double($along) / $dbu}]
  switch $edge {
    west {
      set location [list [expr {double([$die xMin]) / $dbu + $half}] $along]
      set size [list $pin_length $width]
    }
    south {
      set location [list $along [expr {double([$die yMin]) / $dbu + $half}]]
      set size [list $width $pin_length]
    }
    notch {
      # The pin stops short of the routing blockage of the notch, which the router treats as wide
      # metal. The wide-metal spacing is three times the minimum of the layer.
      set setback [expr {3.0 * [[[ord::get_db_tech] findLayer $layer_name] getSpacing] / $dbu}]
      set location [list [expr {double($notch_x) / $dbu - $setback - $half}] $along]
      set size [list $pin_length $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# key ports at a fixed pitch, which keeps each pipe's port registers and hash trees together
set key_pitch [expr {round($::env(KEY_PIN_PITCH) * $dbu)}]
set sram_low [$die yMax]
set sram_high [$die yMin]
set sram_row_east [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } {
    set box [$inst getBBox]
    set sram_low [expr {min($sram_low, [$box yMin])}]
    set sram_high [expr {max($sram_high, [$box yMax])}]
    set sram_row_east [expr {max($sram_row_east, [$box xMax])}]
  }
}

# ingress keys, west edge
set ingress_ports [ports_matching {^ing_}]
set ingress_span [expr {[llength $ingress_ports] * $key_pitch}]
set ingress_low [expr {max([$core yMin], ($sram_low + $sram_high - $ingress_span) / 2)}]
set ingress_high [expr {min($notch_y, $ingress_low + $ingress_span)}]
place_row $ingress_ports $edge_layer west $ingress_low $ingress_high

# verdicts on the notch's east-facing edge, between the inner corner and the shard above it
set verdict_top [$die yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMax] <= $notch_x && [$box xMax] > $notch_x - [$die dx] / 4 \
    && [$box yMin] >= $notch_y } {
    set verdict_top [expr {min($verdict_top, [$box yMin])}]
  }
}
set verdict_margin [expr {$dbu}]
place_row [ports_matching {^vrd_}] $edge_layer notch [expr {$notch_y + $verdict_margin}] \
  [expr {$verdict_top - $verdict_margin}]

# scan ports of the shards under the notch, straight below their scan pins
set placed_scan {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rrm_shard" || [[$inst getBBox] xMin] < $notch_x } {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> shard
  set targets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain] } {
      continue
    }
    set port "scan_${direction}\[[expr {16 + 16 * $shard + $chain}]\]"
    set box [$iterm getBBox]
    lappend targets [list $port [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend placed_scan $port
  }
  lassign [track_grid $south_layer] origin pitch
  set last -1
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target port x
    set track [expr {max($last + 1, round((double($x) - $origin) / $pitch))}]
    set last $track
    place_edge_pin $port $south_layer south [expr {$origin + $track * $pitch}]
  }
}

# south edge, west to east: test ports under the corner, egress keys east of the policy row,
# clock and reset at the inner corner
set test_ports {}
foreach name [concat [ports_matching {^(tck|trst_n|tms|tdi|tdo|scan_en)$}] [ports_matching {^scan_(in|out)\[}]] {
  if { $name ni $placed_scan } {
    lappend test_ports $name
  }
}
place_row $test_ports $south_layer south [$core xMin] $sram_row_east

set corner_span [expr {4 * $dbu}]
set egress_ports [ports_matching {^egr_}]
set egress_high [expr {min($notch_x - $corner_span, $sram_row_east + [llength $egress_ports] * $key_pitch)}]
place_row $egress_ports $south_layer south $sram_row_east $egress_high
place_row [ports_matching {^(clk|rst_n)$}] $south_layer south [expr {$notch_x - $corner_span}] $notch_x
