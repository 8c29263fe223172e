read_db $::env(MODE_ODB)
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_spef $::env(MODE_SPEF)

# The tree is marked as built, so that the procedures that the constraints source tie each port
# delay to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
