# Flops are swapped for scan flops before placement, so that timing counts them. Each DFFHQN
# becomes the SDFH of its drive and threshold voltage. SE goes to scan_en, and SI loops back from
# the QN of the same flop until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en"
}

# flops kept out of the chains, SE and SI on a separate tie cell
set exclusions {}
set channel [open [file join [file dirname [info script]] scan_exclusions.txt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> pattern]} {
    lappend exclusions $pattern
  }
}
close $channel
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

set swapped 0
set held 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
  }
  set excluded 0
  foreach pattern $exclusions {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    set tie [odb::dbInst_create $block $tie_master scan_hold_tie_$held]
    set hold [odb::dbNet_create $block scan_hold_$held]
    [$tie findITerm $tie_pin] connect $hold
    [$scan_flop findITerm SE] connect $hold
    [$scan_flop findITerm SI] connect $hold
    incr held
  } else {
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
  }
  incr swapped
}

# TAP flops keep their asynchronous reset and stay out of the chains
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 903 "scan swap: $plain flops have no scan twin"
}
utl::info FLW 904 "scan swap: $swapped flops replaced by scan flops, $held of them held out of the chains"

# The constraints are read again, because their case analysis names flop pins that the swap has
# just replaced.
source $::env(LEVEL_SDC)
