# The shard copies count at the shard's own shift power, which make writes from the shard's
# shift run (make signoff-shift-rrm_shard) into the second file.
include = ["signoff/rrm_eco.toml", "build/signoff/rrm_shard_shift.power.toml"]

# power and IR drop in scan shift, on the bench's shift run at the shift clock
[power]
mode = "shift"
workload = "+test=shift +period_ns=5.0"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
