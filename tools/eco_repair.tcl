# timing and hold repair of the ECO, by laypnr's route repair, on the new cells and the nets that
# the change touched; every start cell and every other net is held as it is
source [file join [file dirname [info script]] .. flow eco load.tcl]
set block [ord::get_db_block]

set names {}
foreach file $::env(ECO_CELLS) {
  set channel [open $file]
  lappend names {*}[lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
  close $channel
}
set changed {}
foreach name $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] 1
    }
  }
}
foreach file $::env(ECO_NETS) {
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $channel
}

set held_cells 0
foreach inst [$block getInsts] {
  if {[$inst getName] ni $names} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 985 "ECO repair: [llength $names] cells and [dict size $changed] nets free, $held_cells cells and $held_nets nets held"

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $eco_extract
extract_parasitics -for_timing {*}$eco_extract
report_worst_slack -max
report_tns
report_worst_slack -min

# cells that the repair added belong to the change
set added {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [$inst getName] ni $names && ![string match FILLER_* [$inst getName]]} {
    lappend added $inst
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set channel [open $::env(ECO_CELLS_OUT) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    puts $channel [list $name [[$inst getMaster] getName]]
  }
}
foreach inst $added {
  puts $channel [list [$inst getName] [[$inst getMaster] getName]]
}
close $channel
utl::info FLW 986 "ECO repair: [llength $added] cells added by the repair"
write_db $::env(ECO_OUT)
