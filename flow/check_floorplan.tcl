set failures 0
proc verdict {name ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# flow settings from config.mk
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {SHARD_UTILIZATION MACRO_HALO SOUTH_STRIP MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    verdict settings 0 "$name is not set in $::env(CHECK_CONFIG)"
    dict set settings $name 0
  }
}

# layout
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# routing layers and supply pins
set top_level [level M6]
verdict layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the plan gives M6"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict set high [$net getName] [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict set high [$net getName] [$layer getName]
      }
    }
  }
}
verdict wires [expr {[dict size $high] == 0}] "[dict size $high] nets above M6 [lrange [dict keys $high] 0 4]"
set supply_pins {VDD 0 VSS 0}
set low_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend low_pins [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] eq "M6"} {
        dict incr supply_pins [[$bterm getNet] getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $low_pins] == 0}] "[llength $low_pins] pins above M6"
verdict supply_pins [expr {[dict get $supply_pins VDD] > 0 && [dict get $supply_pins VSS] > 0}] \
  "VDD and VSS pin shapes on M6: [dict get $supply_pins VDD] and [dict get $supply_pins VSS]"

# signal pins on the south edge
set placed 0
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$pin getPlacementStatus] eq "NONE" || [$box yMin] != [$die yMin]} {
      lappend off_edge [$bterm getName]
    } else {
      incr placed
    }
  }
}
verdict pin_edge [expr {$placed > 0 && [llength $off_edge] == 0}] \
  "$placed pins on the south edge, [llength $off_edge] elsewhere or unplaced [lrange $off_edge 0 4]"

# cells, macros and utilization
set macros {}
set cell_area 0
set macro_area 0
set flops {}
set scan_flops {}
set taps 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  if {$type eq "CORE_WELLTAP"} {
    incr taps
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  set name [$master getName]
  if {[string match {SDFH*} $name] || [string match {SDFL*} $name]} {
    lappend scan_flops $inst
  } elseif {[string match {DFF*} $name]} {
    lappend flops $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings SHARD_UTILIZATION]
verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f%% of a %.1f x %.1f um core, target %s%% within 1" $utilization \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $target]
verdict taps [expr {$taps > 0}] "$taps tap cells"

# scan flops and enables
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {BUF*} $cell]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set loose 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose
  }
}
verdict scan [expr {[llength $scan_flops] > 0 && [llength $flops] == 0 && $loose == 0}] \
  "[llength $scan_flops] scan flops, [llength $flops] plain flops, $loose scan flops with SE off scan_en"

# bank macro pairs and rows
set macros [lsort -dictionary $macros]
set banks [llength $macros]
set pairs_per_row [expr {($banks / 2 + 1) / 2}]
set problems {}
if {$banks < 4 || $banks % 2} {
  lappend problems "$banks macros, the plan gives BANKS even from 4 to 10"
}
set rows {}
for {set bank 0} {$bank + 1 < $banks} {incr bank 2} {
  set west [$block findInst [lindex $macros $bank]]
  set east [$block findInst [lindex $macros [expr {$bank + 1}]]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend problems "pair [expr {$bank / 2}]: orientations [$west getOrient] [$east getOrient], the plan gives MY R0"
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set strip [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
  if {[$west_box yMin] != [$east_box yMin] || $strip < 20} {
    lappend problems "pair [expr {$bank / 2}]: not facing across a strip of 20 um or more"
  }
  dict lappend rows [$west_box yMin] [expr {$bank / 2}]
}
if {[dict size $rows] != 2} {
  lappend problems "[dict size $rows] rows of pairs, the plan gives two"
}
foreach inst [lmap name $macros {$block findInst $name}] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box yMin] < [$core yMin] + [dict get $settings SOUTH_STRIP] * $dbu - [$core dy] * 0.01} {
    lappend problems "[$inst getName] outside the core above the interface strip"
  }
}
verdict macros [expr {[llength $problems] == 0}] "$banks bank macros, [dict size $rows] rows [join $problems {; }]"

# macro halos, no cell inside
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set short_halos 0
set intruders {}
foreach name $macros {
  set inst [$block findInst $name]
  set ring [$inst getHalo]
  if {$ring eq "NULL" || [$ring xMin] < $halo || [$ring yMin] < $halo || [$ring xMax] < $halo || [$ring yMax] < $halo} {
    incr short_halos
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
}
verdict keepouts [expr {[llength $macros] > 0 && $short_halos == 0 && [llength $intruders] == 0}] \
  "[dict get $settings MACRO_HALO] um halo: $short_halos macros without it, [llength $intruders] cells inside [lrange $intruders 0 4]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
