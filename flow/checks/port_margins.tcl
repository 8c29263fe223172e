# Input margins of the top by port bus, read on a sign-off run's own timing inputs: the Liberty
# list, the routed database and parasitics that its session for one mode and corner named, and
# the constraints that it wrote back as applied (effective.sdc). It prints the worst setup and
# hold slack of the paths from each input bus. This is a report for the records and the
# integration notes, not a check: sign-off's slack check judges the same paths.
#   MARGIN_RUN   the sign-off run's folder, for example build/signoff/rrm
#   MARGIN_MODE  func, shift or bist
#   MARGIN_CORNER  SS, TT or FF
foreach name {MARGIN_RUN MARGIN_MODE MARGIN_CORNER} {
  if {![info exists ::env($name)]} { puts "Error: $name is not set"; exit 1 }
}
set folder [file join $::env(MARGIN_RUN) timing $::env(MARGIN_MODE) $::env(MARGIN_CORNER)]
set session [file join $folder sta.tcl]
set applied [file join $folder effective.sdc]
foreach path [list $session $applied] {
  if {![file exists $path]} { puts "Error: $path is missing"; exit 1 }
}

# the session's inputs, as its own lines state them
set text [read [open $session]]
foreach {key pattern} {libs {set ::so::libs \[list ([^\]]*)\]} odb {set ::so::odb "([^"]*)"} spef {set ::so::spef "([^"]*)"}} {
  if {![regexp -line $pattern $text -> value]} { puts "Error: $session names no $key"; exit 1 }
  set input($key) $value
}
set libs [regexp -all -inline {"[^"]+"} $input(libs)]
if {[llength $libs] == 0} { puts "Error: $session lists no Liberty"; exit 1 }

suppress_message STA 1212
foreach lib $libs { read_liberty [string trim $lib \"] }
read_db $input(odb)
if {$input(spef) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $input(spef)] 1]
  read_spef $input(spef)
  sta::set_path_divider /
}
# the written constraints count in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $applied

# input buses of the top, clocks and resets left out
set buses {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} { continue }
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name {} bus
  if {$bus in {clk tck rst_n trst_n}} { continue }
  dict lappend buses $bus $port
}
if {[dict size $buses] == 0} { puts "Error: no input port found"; exit 1 }

puts [format "%-14s %-6s %5s  %10s  %-20s  %s" bus side ports "slack ps" "worst port" endpoint]
foreach bus [lsort [dict keys $buses]] {
  foreach side {max min} {
    set paths [find_timing_paths -from [dict get $buses $bus] -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "%-14s %-6s %5d  %10s" $bus $side [llength [dict get $buses $bus]] untimed]
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1e3}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-14s %-6s %5d  %+10.1f  %-20s  %s" $bus [expr {$side eq "max" ? "setup" : "hold"}] \
      [llength [dict get $buses $bus]] $slack $start $end]
  }
}
