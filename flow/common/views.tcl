# The constraints come without set_driving_cell, which would count the port driver into every arc.
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_CLOCKED)} {
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Timer settings that time each arc of a gate separately, as sign-off does, are sourced where the
# level asks for them. The shard views keep the default of the tool, which is the more cautious.
if {[info exists ::env(VIEW_TIMER_TCL)] && $::env(VIEW_TIMER_TCL) ne ""} {
  source $::env(VIEW_TIMER_TCL)
}

# the model carries no source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)

proc subtract {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
  return $pieces
}

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # area left to the neighbours
  # A hard placement blockage with an obstruction on every routing layer (the top's notch) holds
  # nothing of the level, so it is cut out of the obstructions, which otherwise cover the whole
  # bounding box.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  set free {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $area} {
        lappend blocked [[$shape getTechLayer] getName]
      }
    }
    if {![llength [lmap layer $routing_layers {if {$layer in $blocked} continue; set layer}]]} {
      lappend free $area
    }
  }
}

if {$::env(VIEW_LEF) ne "" && [llength $free]} {
  set file [open $::env(VIEW_LEF)]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set file [open $::env(VIEW_LEF) w]
  set in_obs 0
  set layer_line ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }

    # a layer is written only once a rectangle of it is left
    if {$in_obs && [regexp {^\s*LAYER\s} $line]} {
      set layer_line $line
      continue
    }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      puts $file $line
      continue
    }
    set pieces [list [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    foreach hole $free {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
    }
    foreach piece $pieces {
      if {$layer_line ne ""} {
        puts $file $layer_line
        set layer_line ""
      }
      puts $file "${indent}RECT [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]] ;"
    }
  }
  close $file
  utl::info FLW 940 "abstract: [llength $free] area(s) left free of obstructions"
}
