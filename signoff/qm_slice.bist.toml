# The memory BIST workload of the specification's two peak workloads: every SRAM
# accessed in every cycle. Power and IR of qm_slice on 4,000 cycles inside the
# march of the bench's BIST run (make bist-power-qm_slice); the functional workload
# is the level's own configuration.

include = "signoff/qm_slice.toml"
name = "qm_slice-bist"

[power]
workload = "test=bist"
from_ns = "bist_window_start_ns"
to_ns = "bist_window_end_ns"
