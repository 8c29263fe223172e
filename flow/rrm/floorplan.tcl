set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc snap_down { value origin step } {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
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

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# notch
# Rows keep the gap from its edges so that no rail runs into it, and nothing is placed or routed
# inside.
set notch_gap [expr {round($::env(NOTCH_GAP) * $dbu)}]
set row_end [snap_down [expr {$notch_x - $notch_gap}] [$core xMin] $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $notch_y - $notch_gap || [$box xMax] <= $row_end } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_end - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

set notch_blockage [odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
  }
}

# shards 0 and 1 under the north edge, 2 and 3 under the notch, all R0
set shard_master rrm_shard
set shard_gap [expr {round($::env(SHARD_GAP) * $dbu)}]

set shards {}
foreach inst [instances_of $shard_master] {
  regexp {(\d+)\D*$} [$inst getName] -> index
  lappend shards [list $index $inst]
}
set shards [lmap entry [lsort -integer -index 0 $shards] {lindex $entry 1}]
if { [llength $shards] != 4 } {
  utl::error FLW 933 "expected four instances of $shard_master, found [llength $shards]"
}

set shard_master_object [[lindex $shards 0] getMaster]
set shard_width [$shard_master_object getWidth]
set shard_height [$shard_master_object getHeight]

set north_y [snap_down [expr {[$core yMax] - $shard_height}] [$core yMin] $row_height]
set shard1_x [snap_down [expr {$notch_x - $notch_gap - $shard_width}] [$core xMin] $site_width]
set shard0_x [snap_down [expr {$shard1_x - $shard_gap - $shard_width}] [$core xMin] $site_width]
set south_y [snap_down [expr {$notch_y - $notch_gap - $shard_height}] [$core yMin] $row_height]
set shard2_x $notch_x
set shard3_x [expr {$shard2_x + $shard_width + $shard_gap}]

if { $shard0_x < [$core xMin] || $shard3_x + $shard_width > [$core xMax] } {
  utl::error FLW 934 "two shards and their channel do not fit in half the outline's width"
}

foreach inst $shards x [list $shard0_x $shard1_x $shard2_x $shard3_x] \
  y [list $north_y $north_y $south_y $south_y] {
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -orientation R0
  $inst setPlacementStatus FIRM
}

# policy row, ingress pair R0 with pins west, egress pair MY with pins east
# Every pin of the macro is on one edge, so the inner macro of each pair faces a pin channel.
set sram_master fakeram7_2048x39
set sram_channel [expr {round($::env(POLICY_CHANNEL) * $dbu)}]

set ingress_srams {}
set egress_srams {}
foreach entry [lsort -index 0 [lmap inst [instances_of $sram_master] {list [$inst getName] $inst}]] {
  lassign $entry name inst
  if { [regexp {ingress} $name] } {
    lappend ingress_srams $inst
  } elseif { [regexp {egress} $name] } {
    lappend egress_srams $inst
  }
}
if { [llength $ingress_srams] != 2 || [llength $egress_srams] != 2 } {
  utl::error FLW 935 "expected two ingress and two egress instances of $sram_master"
}

set sram_width [[[lindex $ingress_srams 0] getMaster] getWidth]
set sram_height [[[lindex $ingress_srams 0] getMaster] getHeight]
set sram_row_width [expr {4 * $sram_width + 2 * $sram_channel}]

# the row's centre at two fifths of the corner's width, the wider part east of it for the
# egress pipe and the hub
set corner_width [expr {$notch_x - [$core xMin]}]
set sram_row_x [snap_down [expr {[$core xMin] + 2 * $corner_width / 5 - $sram_row_width / 2}] \
  [$core xMin] $site_width]
set sram_row_y [snap_down [expr {([$core yMin] + $notch_y - $sram_height) / 2}] [$core yMin] $row_height]

set x $sram_row_x
foreach inst [concat $ingress_srams $egress_srams] orient {R0 R0 MY MY} step [list \
  $sram_channel 0 $sram_channel 0] {
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double($sram_row_y) / $dbu}]] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $step}]
}

# scan flops, once the floorplan stands
source $::env(SCAN_SWAP_TCL)
