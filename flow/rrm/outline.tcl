set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# site and shard sizes
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set shard [$db findMaster rrm_shard]
if { $shard eq "NULL" } {
  utl::error FLW 930 "outline: no abstract of rrm_shard is loaded"
}
set shard_width [$shard getWidth]
set shard_height [$shard getHeight]

proc microns_to_dbu { value } {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set margin [microns_to_dbu $::env(OUTLINE_MARGIN)]
set notch_gap [microns_to_dbu $::env(NOTCH_GAP)]
set shard_gap [microns_to_dbu $::env(SHARD_GAP)]

# south-east channel
# Its nets run east-west on M4 and M6, and the M6 supply pairs of the grid (two straps and their
# spacing, plus a wire's keep-out on each side) close some M6 tracks.
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set m6_keepout [expr {2 * [$m6 getSpacing] + [$m6 getWidth]}]
set m6_closed [expr {(2 * [microns_to_dbu $::env(M6_STRAP_WIDTH)] + [microns_to_dbu $::env(M6_STRAP_SPACING)] \
  + $m6_keepout) / double([microns_to_dbu $::env(M6_STRAP_PITCH)])}]
set tracks_per_um [expr {$dbu / double([$m4 getPitch]) + $dbu / double([$m6 getPitch]) * (1 - $m6_closed)}]
set tracks_needed [expr {$::env(CHANNEL_NETS) / $::env(CHANNEL_USE)}]
set channel [expr {int(ceil($tracks_needed / $tracks_per_um * $dbu / $row_height)) * $row_height}]
utl::info FLW 931 [format "outline: channel for %d nets at %.0f%% of %.2f free M4 and M6 tracks per um, %.0f tracks, %.3f um" \
  $::env(CHANNEL_NETS) [expr {100 * $::env(CHANNEL_USE)}] $tracks_per_um $tracks_needed [expr {double($channel) / $dbu}]]

# smallest 3:2 box whose quadrants hold two shards each and the channel
# Half its height is counted in rows, and half its width must end on a site.
set half_height [expr {$margin + $channel + $shard_height + $notch_gap}]
set half_width [expr {$margin + 2 * $shard_width + $shard_gap + $notch_gap}]
set rows [expr {int(ceil(double($half_height) / $row_height))}]
while { 3 * $rows * $row_height / 2.0 < $half_width || (3 * $rows * $row_height) % (2 * $site_width) } {
  incr rows
}
set height [expr {2 * $rows * $row_height}]
set width [expr {3 * $rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($width - $margin) / $dbu}] [expr {double($height - $margin) / $dbu}]]
utl::info FLW 932 "outline: shard [expr {double($shard_width) / $dbu}] x [expr {double($shard_height) / $dbu}] um,\
  die $::env(DIE_AREA), core $::env(CORE_AREA)"
