include = "signoff/rrm_shard.toml"

# power and IR drop in scan shift, on the bench's shift run at the shift clock
[power]
mode = "shift"
workload = "+test=shift +period_ns=5.0"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
