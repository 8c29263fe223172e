# key inputs brought back to the setup margin of release 1.0
# The ECO's registers move the mean clock arrival that the port budgets count from, and with it
# the reference pin, whose deeper clock path takes about 3 ps from every input path. Those paths
# end in hold buffers with margin to spare at the fast corner, so a hold buffer of the path gets
# the low threshold voltage in place, one at a time, while setup stays short of the target and
# hold keeps its floor. The footprint is the same, so no wire changes.
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
extract_parasitics -for_timing {*}$eco_extract

set target $::env(ECO_PORT_SETUP)
set floor $::env(ECO_PORT_HOLD)

proc port_slack {port side corner} {
  set ends [find_timing_paths -from $port -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc path_buffers {port} {
  set end [lindex [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1] 0]
  set found {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {[string match hold* [get_full_name $inst]] && [string match BUF*_ASAP7_75t_R $master]} {
      lappend found $inst
    }
  }
  return $found
}

set swapped {}
set report {}
foreach port [get_ports {egr_key* egr_valid ing_key* ing_valid}] {
  set name [get_full_name $port]
  set before [port_slack $port max slow]
  if {$before eq "" || $before >= $target} continue
  set slack $before
  foreach inst [path_buffers $port] {
    set master [get_property $inst ref_name]
    set faster [string map {_75t_R _75t_L} $master]
    replace_cell $inst $faster
    set hold [port_slack $port min fast]
    if {$hold ne "" && $hold < $floor} {
      replace_cell $inst $master
      break
    }
    lappend swapped [list [get_full_name $inst] $master $faster]
    set slack [port_slack $port max slow]
    if {$slack >= $target} break
  }
  lappend report [format "%-16s setup %6.1f -> %6.1f ps, hold %6.1f ps" $name $before $slack [port_slack $port min fast]]
}

foreach line $report {
  puts $line
}
utl::info FLW 995 "ECO ports: [llength $report] inputs under $target ps, [llength $swapped] hold buffers given the low threshold voltage"
set channel [open $::env(ECO_RESIZED) w]
foreach entry $swapped {
  puts $channel $entry
}
close $channel
write_db $::env(ECO_OUT)
