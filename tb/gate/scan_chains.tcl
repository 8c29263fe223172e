# chain lengths and inversions from the top and shard netlists, for the scan shift bench
lassign $argv top_file shard_file out_file

# cell kinds on a chain: input pin, output pin, inverts, counts as a flop
proc cell_kind {master} {
  if {[regexp {^SDF[HL]x} $master]} { return {SI QN 1 1} }
  if {[regexp {^(BUF|HB|CKBUF)} $master]} { return {A Y 0 0} }
  if {[regexp {^(INV|CKINV)} $master]} { return {A Y 1 0} }
  if {[regexp {^(DLL|DHL)x} $master]} { return {D Q 0 0} }
  return {}
}

proc clean_net {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# net -> list of {instance output_net inverts flop} for every chain cell that it feeds
proc read_netlist {file module} {
  set handle [open $file]
  set text [read $handle]
  close $handle

  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module(" $text]
  }
  if {$start < 0} {
    error "$file: no module $module"
  }
  set stop [string first "endmodule" $text $start]
  set body [string range $text $start $stop]

  set loads [dict create]
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      dict lappend loads [clean_net $source] [list assign [clean_net $target] 0 0]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance pins]} {
      continue
    }
    set kind [cell_kind $master]
    if {$kind eq ""} {
      continue
    }
    lassign $kind input output inverts flop
    set nets [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set nets $pin [clean_net $net]
    }
    if {![dict exists $nets $input] || ![dict exists $nets $output]} {
      continue
    }
    set input_net [dict get $nets $input]
    set output_net [dict get $nets $output]
    if {$flop && $input_net eq $output_net} {
      continue
    }
    dict lappend loads $input_net [list [clean_net $instance] $output_net $inverts $flop]
  }
  return $loads
}

# follow one chain from a start net through buffers, inverters, latches and the SI to QN
# path of scan flops; returns {flops inversions end_net}
proc trace_chain {loads start_net stop_pattern} {
  set net $start_net
  set flops 0
  set inversions 0
  set visited [dict create]
  while {1} {
    if {[regexp $stop_pattern $net]} {
      return [list $flops $inversions $net]
    }

    # search through buffers, inverters and latches for the next flop
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item current parity
      if {[dict exists $visited $current]} {
        continue
      }
      dict set visited $current 1
      if {$current ne $net && [regexp $stop_pattern $current]} {
        lappend found [list end $current $parity 0]
        continue
      }
      if {![dict exists $loads $current]} {
        continue
      }
      foreach load [dict get $loads $current] {
        lassign $load instance output inverts flop
        if {$flop} {
          lappend found [list $instance $output [expr {$parity ^ $inverts}] 1]
        } else {
          lappend queue [list $output [expr {$parity ^ $inverts}]]
        }
      }
    }

    if {[llength $found] == 0} {
      return [list $flops $inversions ""]
    }
    if {[llength $found] > 1} {
      error "chain from $start_net forks after $flops flops at $net: [lrange $found 0 3]"
    }
    lassign [lindex $found 0] instance output parity flop
    set inversions [expr {$inversions ^ $parity}]
    incr flops $flop
    set net $output
  }
}

set top_loads [read_netlist $top_file rrm]
set shard_loads [read_netlist $shard_file rrm_shard]

# shard chains end on the shard's scan_out ports
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $shard_loads "scan_in\[$chain\]" {^scan_out\[}] flops inversions end
  if {$end ne "scan_out\[$chain\]"} {
    error "shard chain $chain from scan_in\[$chain\] ends at '$end', not scan_out\[$chain\]"
  }
  set shard_length($chain) $flops
  set shard_inverted($chain) $inversions
}

# top segments end at the configuration logic, never on a scan_out port
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $top_loads "scan_in\[$chain\]" {^scan_out\[}] flops inversions end
  if {$end ne ""} {
    error "top chain $chain reaches the port $end past the chain configuration logic"
  }
  set top_length($chain) $flops
  set top_inverted($chain) $inversions
}

# The configuration logic between the top's chain tails and the pins adds the scan_out
# register to every chain and does not invert.
set handle [open $out_file w]
puts $handle "# configuration port length inverted"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $handle "parallel $chain [expr {$top_length($chain) + 1}] $top_inverted($chain)"
}
for {set shard 0} {$shard < 4} {incr shard} {
  for {set chain 0} {$chain < 16} {incr chain} {
    puts $handle "parallel [expr {16 + 16 * $shard + $chain}] [expr {$shard_length($chain) + 1}] $shard_inverted($chain)"
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set length [expr {$top_length($chain) + 4 * $shard_length($chain) + 1}]
  set inverted [expr {$top_inverted($chain) ^ (4 * $shard_inverted($chain) % 2)}]
  puts $handle "serial $chain $length $inverted"
}
close $handle

for {set chain 0} {$chain < 16} {incr chain} {
  puts "chain $chain: top $top_length($chain) flops, shard $shard_length($chain) flops"
}
