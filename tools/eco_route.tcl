# routing of the nets that the ECO changed, on the routed layout: laypnr's follow_edits places
# nothing here, since every new cell is already legal, and routes only the changed nets
source [file join [file dirname [info script]] .. flow eco load.tcl]
set block [ord::get_db_block]

# long new nets on the upper layers
set fast {}
foreach net [$block getNets] {
  if {[string match $::env(ECO_FAST_NETS) [$net getName]]} {
    lappend fast [$net getName]
  }
}
if {[llength $fast]} {
  set_net_routing -layers $::env(ECO_FAST_LAYERS) [get_nets $fast]
  utl::info FLW 979 "ECO route: [llength $fast] nets on $::env(ECO_FAST_LAYERS)"
}

set result [follow_edits -detailed -extract_args $eco_extract]
dict for {key value} $result {
  utl::info FLW 980 "ECO route: $key $value"
}
if {[dict exists $result violations] && [dict get $result violations] > 0} {
  set left [finish_route]
  utl::info FLW 981 "ECO route: $left markers after mending"
}
set faults [check_wiring]
utl::info FLW 982 "ECO route: $faults wiring faults"
write_db $::env(ECO_OUT)
