set power_dir [file normalize $::env(BREAKDOWN_POWER_DIR)]
set out_dir [file normalize $::env(BREAKDOWN_DIR)]

# the libraries, layout, parasitics and activity that the run's session opened
set session [file join $power_dir power.tcl]
set stream [open $session]
set text [read $stream]
close $stream
namespace eval ::so {}
foreach name {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name .*$" $text line]} {
    error "$session: ::so::$name is not set"
  }
  eval $line
}
foreach file [list {*}$::so::libs $::so::odb $::so::spef $::so::annotate $power_dir/ports.sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

# The parasitics name their nets with their own divider, which the netlist does not use.
set stream [open $::so::spef]
while {[gets $stream line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $stream
if {![info exists divider]} {
  error "$::so::spef: no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $::so::spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate

# cell classes
set block [ord::get_db_block]
proc master_class {master} {
  set name [$master getName]
  if {[info exists ::classes($name)]} {
    return $::classes($name)
  }
  set class [dict create kind logic clock {} register 0 outputs {}]
  if {[$master isBlock]} {
    dict set class kind macro
  } elseif {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    dict set class kind physical
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell ne ""} {
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      set pin [get_property $port name]
      if {[get_property $port is_clock]} {
        dict lappend class clock $pin
      }
      if {[get_property $port is_register_clock]} {
        dict set class register 1
      }
      if {[get_property $port direction] eq "output"} {
        dict lappend class outputs $pin
      }
    }
    if {[dict get $class kind] eq "logic"} {
      if {[dict get $class register]} {
        dict set class kind register
      } elseif {[dict get $class clock] ne ""} {
        dict set class kind clock_gate
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        dict set class kind buffer
      }
    }
  } elseif {[dict get $class kind] ne "physical"} {
    error "no Liberty cell for $name"
  }
  set ::classes($name) $class
  return $class
}

proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Activities are taken as the run set them, since the property rounds the duty.
proc activity {object} {
  set key [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($key)]} {
    error "no activity for $key"
  }
  return $::so::activity($key)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock tree: from each input port through buffers, inverters and clock gates to the clock pins
# that they feed. A buffer counts only if some clock pin lies behind it.
proc trace {net root} {
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [inst_name $inst]
    set class [master_class [$inst getMaster]]
    set kind [dict get $class kind]
    if {[[$iterm getMTerm] getName] in [dict get $class clock]} {
      set ::clock_root($name) $root
      set reached 1
      if {$kind eq "clock_gate"} {
        foreach out [output_nets $inst] {
          trace $out $root
        }
      }
    } elseif {$kind eq "buffer"} {
      set below 0
      foreach out [output_nets $inst] {
        set below [expr {[trace $out $root] || $below}]
      }
      if {$below} {
        set ::clock_tree($name) 1
        set ::clock_root($name) $root
        set reached 1
      }
    } else {
      dict incr ::stray $root
    }
  }
  return $reached
}

set clocks [open $out_dir/clocks.tsv w]
puts $clocks "port\tdensity\tduty\tnon_clock_loads"
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set port [string map {\\ {}} [$bterm getName]]
  if {[trace [$bterm getNet] $port]} {
    set loads [expr {[dict exists $stray $port] ? [dict get $stray $port] : 0}]
    puts $clocks [join [list $port {*}[activity [get_ports [$bterm getName]]] $loads] \t]
  }
}
close $clocks

# connections, for the units of cells without a hierarchical name
set nets [open $out_dir/nets.tsv w]
puts $nets "driver\tloads"
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [inst_name [$iterm getInst]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [inst_name [$iterm getInst]]
    }
  }
  foreach driver $drivers {
    puts $nets "$driver\t[join [lsort -unique $loads] { }]"
  }
}
close $nets

# power of every cell as the run computed it, and the pins that the tables need
set scene [sta::cmd_scene]
set kept {}
set cells [open $out_dir/cells.tsv w]
puts $cells [join {instance cell kind root internal_w switching_w leakage_w clock_pin_density
  output_density enable_density enable_duty} \t]
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set name [inst_name $inst]
  set class [master_class [$inst getMaster]]
  set kind [dict get $class kind]
  if {[info exists ::clock_tree($name)]} {
    set kind tree
  }
  set power [lrange [sta::instance_power $sta_inst $scene] 0 2]
  set root [expr {[info exists ::clock_root($name)] ? $::clock_root($name) : ""}]
  set clock_density ""
  set output_density ""
  set enable [list "" ""]
  if {$kind in {register macro}} {
    lappend kept $sta_inst
    foreach pin [get_pins -of_objects $sta_inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      set port [get_property $pin lib_pin_name]
      set activity [activity $pin]
      if {$port in [dict get $class clock]} {
        set clock_density [lindex $activity 0]
      } elseif {$port in [dict get $class outputs] && $kind eq "register"} {
        lappend output_density [lindex $activity 0]
      } elseif {$port eq "ce_in"} {
        set enable $activity
      }
    }
  }
  puts $cells [join [list $name [[$inst getMaster] getName] $kind $root {*}$power \
    $clock_density [join $output_density ,] {*}$enable] \t]
}
close $cells

# Clock pin part: the same registers and macros again, with every other pin held at its duty
# and no transitions. What remains of the internal power is what the clock edges cost. This works
# because the run sets an activity on every pin, so nothing is propagated from these pins.
foreach inst $kept {
  set clock [dict get [master_class [[sta::sta_to_db_inst $inst] getMaster]] clock]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in $clock || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    sta::set_power_pin_activity $pin 0 [lindex [activity $pin] 1]
  }
}
set clock_pins [open $out_dir/clock_pins.tsv w]
puts $clock_pins "instance\tinternal_w\tswitching_w\tleakage_w"
foreach inst $kept {
  set power [lrange [sta::instance_power $inst $scene] 0 2]
  puts $clock_pins [join [list [string map {\\ {}} [get_full_name $inst]] {*}$power] \t]
}
close $clock_pins
puts "breakdown tables written to $out_dir"
