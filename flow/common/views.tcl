# a partition's abstract and one corner's timing view, in a session of their own
# The constraints come without set_driving_cell, which would count the port's driver into every arc.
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

# the model carries no source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
