# The shards' clock pins are taken off the clock net before the tree is built. The tree
# builder would otherwise balance the top's registers to the shards' view insertion over a
# route of its own, and pad the whole top tree by that much. The trunks feed the pins later.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rrm_shard"} {
    [$inst findITerm clk] disconnect
  }
}
