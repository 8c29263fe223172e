# scan enable to each shard on a branch of its own
# In shift, scan_en reaches the shard pins through the repeater chains that also feed the top's
# flops, about 1.7 ns at the slow corner, and the shards add 1.4 ns of their own, more than the
# 5 ns cycle leaves after the pin's 2 ns budget. Each shard pin gets a chain of strong repeaters
# from the pin's input buffer instead. The old chains keep their cells and their other loads.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set master [$db findMaster $::env(ECO_REPEATER)]
set step [expr {round($::env(ECO_REPEATER_STEP) * $units)}]

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port's input buffer is the root
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 990 "ECO scan enable: scan_en does not enter through one buffer"
}
set source [[$root findITerm Y] getNet]
lassign [eco_center $root] root_x root_y

# a chain for each shard pin, with repeaters at even steps along an L from the root
set added {}
set touched [list [$source getName]]
set channel [open $::env(ECO_CELLS) w]
foreach shard [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rrm_shard"} {$inst getName} else continue
  }]] {
  set pin [[$block findInst $shard] findITerm scan_en]
  set old [$pin getNet]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set tag [string map {u_ ""} $shard]
  set data $source
  for {set index 0} {$index < $count} {incr index} {
    # the point at this share of the way, along x first and then y
    set along [expr {double($index) * $length / $count}]
    set dx [expr {abs($pin_x - $root_x)}]
    if {$along <= $dx} {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $along}]
      set y $root_y
    } else {
      set x $pin_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $dx)}]
    }
    set name ${prefix}_${tag}_$index
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm A] connect $data
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    puts $channel [list $name [$master getName]]
    lappend added $inst
    lappend touched [$output getName]
    set data $output
  }
  $pin disconnect
  $pin connect $data
  lappend touched [$old getName]
  utl::info FLW 991 [format "ECO scan enable: %s on %d repeaters over %.0f um" $shard $count [expr {double($length) / $units}]]
}
close $channel

set channel [open $::env(ECO_NETS) w]
foreach name $touched {
  puts $channel $name
}
close $channel
write_db $::env(ECO_OUT)
