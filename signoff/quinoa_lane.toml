# ==========================================================================
# quinoa_lane.toml
# Sign-off configuration of the lane partition
# ==========================================================================

include = "signoff/quinoa_lane.limits.toml"
design  = "designs/quinoa_lane.json"

# window store SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# lane 0 under the top's steady 16-tap traffic
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
