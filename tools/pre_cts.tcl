# The tree is built, balanced and repaired on estimates that foretell extraction. With
# the platform's clock wire values the top's deep register branches read 79 ps late and
# the shard pins' short branches only 40 to 60 ps, so the repair after the tree sees
# hold misses on the paths out of the shards that the extracted layout does not have.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# clock pins of the level's blocks, off the tree
if {[info exists ::env(BLOCK_CLOCK_PINS_TCL)] && $::env(BLOCK_CLOCK_PINS_TCL) ne ""} {
  source $::env(BLOCK_CLOCK_PINS_TCL)
}
