# one mode's constraints as read on the final layout, written out as plain SDC
read_db $::env(MODE_ODB)
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_spef $::env(MODE_SPEF)

# The port delays follow the built tree: once the tree is marked as built, the procedures that the
# constraints source tie each delay to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
