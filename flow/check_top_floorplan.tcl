foreach lef [concat $::env(KIT_LEFS) $::env(SHARD_LEF)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# bad case, broken on purpose
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne "" } {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result { name pass detail } {
  upvar failures failures
  if { $pass } {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failures
  }
}

proc um { value } {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers { box x1 y1 x2 y2 } {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    result settings:$name 0 "not set in $::env(CHECK_CONFIG)"
    dict set settings $name {}
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set die_xmax [$die xMax]
set die_ymax [$die yMax]
result outline:aspect [expr {2 * $width == 3 * $height && [$die xMin] == 0 && [$die yMin] == 0}] \
  "die [um $width] x [um $height] um, width/height [format %.4f [expr {double($width) / $height}]]"
result outline:notch_even [expr {$width % 2 == 0 && $height % 2 == 0}] \
  "notch from ([um $notch_x], [um $notch_y]) to ([um $die_xmax], [um $die_ymax])"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers [$blockage getBBox] $notch_x $notch_y $die_xmax $die_ymax] } {
    set placement_blocked 1
  }
}
result notch:placement $placement_blocked "hard placement blockage over the whole notch"

set layers_open {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ni {ROUTING CUT} } {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq [$layer getName] \
      && [covers [$obstruction getBBox] $notch_x $notch_y $die_xmax $die_ymax] } {
      set blocked 1
    }
  }
  if { !$blocked } {
    lappend layers_open [$layer getName]
  }
}
result notch:routing [expr {[llength $layers_open] == 0}] \
  "routing obstruction over the whole notch on every routing and cut layer; open: [join $layers_open]"

set rows_inside 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] $notch_x $notch_y $die_xmax $die_ymax] } {
    incr rows_inside
  }
}
result notch:rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the notch"

set cells_inside {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [overlaps [$inst getBBox] $notch_x $notch_y $die_xmax $die_ymax] } {
    lappend cells_inside [$inst getName]
  }
}
result notch:instances [expr {[llength $cells_inside] == 0}] \
  "[llength $cells_inside] instances in the notch [lrange $cells_inside 0 4]"

set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [overlaps $shape $notch_x $notch_y $die_xmax $die_ymax] } {
        incr wires_inside
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [overlaps [$wire getBBox] $notch_x $notch_y $die_xmax $die_ymax] } {
    foreach shape [$wire getShapes] {
      if { [overlaps $shape $notch_x $notch_y $die_xmax $die_ymax] } {
        incr wires_inside
      }
    }
  }
}
result notch:wires [expr {$wires_inside == 0}] "$wires_inside wire and via shapes in the notch"

# shard placement
set shards {}
foreach inst [instances_of rrm_shard] {
  if { [regexp {(\d+)\D*$} [$inst getName] -> index] } {
    lappend shards [list $index $inst]
  }
}
set shards [lmap entry [lsort -integer -index 0 $shards] {lindex $entry 1}]
result shards:count [expr {[llength $shards] == 4}] "[llength $shards] numbered instances of rrm_shard"
if { [llength $shards] == 4 } {
  lassign $shards shard0 shard1 shard2 shard3
  set boxes [lmap inst $shards {$inst getBBox}]
  lassign $boxes box0 box1 box2 box3

  set orients [lsort -unique [lmap inst $shards {$inst getOrient}]]
  set fixed [lsort -unique [lmap inst $shards {expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}}]]
  result shards:orientation [expr {$orients eq "R0"}] "orientations: $orients"
  result shards:fixed [expr {$fixed eq "1"}] "placement fixed"

  set north_ok [expr {[$box0 xMax] <= [$box1 xMin] && [$box0 yMin] == [$box1 yMin] \
    && [$box1 xMax] <= $notch_x && [$box0 yMin] >= $notch_y && [$box0 yMax] == [$core yMax] \
    && [$box1 yMax] == [$core yMax] && [$box0 xMin] >= [$core xMin]}]
  result shards:north_west $north_ok \
    "shard 0 at ([um [$box0 xMin]], [um [$box0 yMin]]), shard 1 at ([um [$box1 xMin]], [um [$box1 yMin]]), side by side against the north edge"

  set south_ok [expr {[$box2 xMax] <= [$box3 xMin] && [$box2 yMin] == [$box3 yMin] \
    && [$box2 xMin] >= $notch_x && [$box2 yMax] <= $notch_y && [$box3 xMax] <= [$core xMax]}]
  result shards:south_east $south_ok \
    "shard 2 at ([um [$box2 xMin]], [um [$box2 yMin]]), shard 3 at ([um [$box3 xMin]], [um [$box3 yMin]]), side by side under the notch"

  # channels between partitions, the notch's traffic manager included
  set channel_limit [expr {12 * $dbu}]
  foreach name {0-1 2-3 1-notch 2-notch 3-notch} gap [list \
    [expr {[$box1 xMin] - [$box0 xMax]}] [expr {[$box3 xMin] - [$box2 xMax]}] \
    [expr {$notch_x - [$box1 xMax]}] [expr {$notch_y - [$box2 yMax]}] [expr {$notch_y - [$box3 yMax]}]] {
    result channel:$name [expr {$gap >= 0 && $gap <= $channel_limit}] "[um $gap] um, at most 12 um"
  }

  # south-east channel capacity
  set channel_nets 340
  set channel_use 0.65
  set channel_x1 [$box2 xMin]
  set channel_x2 [$box3 xMax]
  set channel_y1 [$core yMin]
  set channel_y2 [expr {min([$box2 yMin], [$box3 yMin])}]
  set tracks 0
  set track_report {}
  foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set free 0
    if { $grid ne "NULL" } {
      set straps {}
      foreach net [$block getNets] {
        if { [$net getSigType] ni {POWER GROUND} } {
          continue
        }
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            if { ![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMin] <= $channel_x1 \
              && [$shape xMax] >= $channel_x2 && [$shape yMax] > $channel_y1 && [$shape yMin] < $channel_y2 } {
              lappend straps [list [$shape yMin] [$shape yMax]]
            }
          }
        }
      }
      set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
      foreach y [$grid getGridY] {
        if { $y < $channel_y1 || $y > $channel_y2 } {
          continue
        }
        set open 1
        foreach strap $straps {
          if { $y > [lindex $strap 0] - $keepout && $y < [lindex $strap 1] + $keepout } {
            set open 0
          }
        }
        incr free $open
      }
    }
    lappend track_report "$layer_name $free"
    incr tracks $free
  }
  set capacity [expr {int($channel_use * $tracks)}]
  result channel:south_east [expr {$capacity >= $channel_nets}] \
    "[um [expr {$channel_y2 - $channel_y1}]] um high, free tracks [join $track_report {, }], 65% is $capacity for $channel_nets nets"
}

# policy row
set srams [instances_of fakeram7_2048x39]
set ingress [lsort [lmap inst $srams {expr {[regexp {ingress} [$inst getName]] ? $inst : [continue]}}]]
set egress [lsort [lmap inst $srams {expr {[regexp {egress} [$inst getName]] ? $inst : [continue]}}]]
result policy:count [expr {[llength $srams] == 4 && [llength $ingress] == 2 && [llength $egress] == 2}] \
  "[llength $srams] policy SRAMs, [llength $ingress] ingress, [llength $egress] egress"
if { [llength $srams] == 4 } {
  set rows [lsort -unique [lmap inst $srams {[$inst getBBox] yMin}]]
  set xmin [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
  set xmax [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
  set ymax [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]
  set corner_centre [expr {([$core xMin] + $notch_x) / 2}]
  result policy:row [expr {[llength $rows] == 1}] "bottom edges at [lmap y $rows {um $y}] um"
  result policy:corner [expr {$xmin >= [$core xMin] && $xmax <= $notch_x && [lindex $rows 0] >= [$core yMin] \
    && $ymax <= $notch_y}] "row from x [um $xmin] to [um $xmax] um, inside the south-west quadrant"
  result policy:west_of_centre [expr {$xmin + $xmax < 2 * $corner_centre}] \
    "row centre [um [expr {($xmin + $xmax) / 2}]] um, quadrant centre [um $corner_centre] um"
  set orient_ok 1
  foreach inst $ingress {
    if { [$inst getOrient] ne "R0" } {
      set orient_ok 0
    }
  }
  foreach inst $egress {
    if { [$inst getOrient] ne "MY" } {
      set orient_ok 0
    }
  }
  result policy:orientation $orient_ok \
    "ingress [lmap inst $ingress {$inst getOrient}], egress [lmap inst $egress {$inst getOrient}]"
  if { [llength $ingress] == 2 && [llength $egress] == 2 } {
    set ingress_east [tcl::mathfunc::max {*}[lmap inst $ingress {[$inst getBBox] xMax}]]
    set egress_west [tcl::mathfunc::min {*}[lmap inst $egress {[$inst getBBox] xMin}]]
    result policy:order [expr {$ingress_east <= $egress_west}] "ingress pair west of the egress pair"
  }
}

# pins by edge
set edges {west {} south {} notch {} other {}}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set edge other
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      if { [$box xMin] == [$die xMin] && [$box yMax] <= $notch_y } {
        set edge west
      } elseif { [$box yMin] == [$die yMin] } {
        set edge south
      } elseif { [$box xMax] <= $notch_x && [$box xMax] >= $notch_x - [$box getDY] * 4 \
        && [$box yMin] >= $notch_y } {
        set edge notch
      }
    }
  }
  dict lappend edges $edge [$bterm getName]
}
foreach edge {west south notch} pattern {{^ing_} {^(egr_|scan_|tck$|trst_n$|tms$|tdi$|tdo$|clk$|rst_n$)} {^vrd_}} \
  planned {210 362 34} {
  set names [dict get $edges $edge]
  set strays [lmap name $names {expr {[regexp $pattern $name] ? [continue] : $name}}]
  result pins:$edge [expr {[llength $names] == $planned && [llength $strays] == 0}] \
    "[llength $names] pins, planned $planned; not of this edge: [lrange $strays 0 4]"
}
result pins:placed [expr {[llength [dict get $edges other]] == 0}] \
  "[llength [dict get $edges other]] pins off their edges [lrange [dict get $edges other] 0 4]"

proc pin_x { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    return -1
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set corner_reach [expr {20 * $dbu}]
set far {}
foreach name {clk rst_n} {
  if { abs([pin_x $name] - $notch_x) > $corner_reach } {
    lappend far $name
  }
}
result pins:clock_reset [expr {[llength $far] == 0}] "within 20 um of the inner corner's x; far: $far"

if { [llength $srams] == 4 } {
  set misplaced {}
  foreach name [dict get $edges south] {
    if { [regexp {^egr_} $name] && ([pin_x $name] < $xmax || [pin_x $name] > $notch_x) } {
      lappend misplaced $name
    }
  }
  result pins:egress [expr {[llength $misplaced] == 0}] \
    "egress pins between the policy row and the inner corner; outside: [lrange $misplaced 0 4]"
}

if { [llength $shards] == 4 } {
  set misplaced {}
  foreach shard {2 3} {
    set box [[lindex $shards $shard] getBBox]
    for {set chain 0} {$chain < 16} {incr chain} {
      foreach direction {in out} {
        set name "scan_${direction}\[[expr {16 + 16 * $shard + $chain}]\]"
        set x [pin_x $name]
        if { $x < [$box xMin] || $x > [$box xMax] } {
          lappend misplaced $name
        }
      }
    }
  }
  result pins:shard_scan [expr {[llength $misplaced] == 0}] \
    "scan ports of shards 2 and 3 below their shard; outside: [lrange $misplaced 0 4]"
}

# routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result layers:settings [expr {$max_layer eq "M7" && [regexp {^M[12]$} $min_layer]}] \
  "signal routing $min_layer to $max_layer"

set high_pins [lmap layer [dict keys $pin_layers] {expr {$layer in {M8 M9} ? $layer : [continue]}}]
result layers:pins [expr {[llength $high_pins] == 0}] "signal pins on [lsort [dict keys $pin_layers]]"

set high_signal 0
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $supply } {
        dict set supply_layers $layer 1
      } elseif { $layer in {M8 M9} } {
        incr high_signal
      }
    }
  }
  set wire [$net getWire]
  if { !$supply && $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9} } {
        incr high_signal
      }
    }
  }
}
result layers:signal [expr {$high_signal == 0}] "$high_signal signal shapes on M8 or M9"
result layers:supply_mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] \
  && [dict exists $supply_layers M7]}] "supply wires on [lsort [dict keys $supply_layers]]"

if { $failures > 0 } {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
