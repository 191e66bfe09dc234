# ==========================================================================
# quinoa_mbe.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/quinoa_mbe.limits.toml"
design  = "designs/quinoa_mbe.json"

# window store SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# steady 16-tap traffic between the run's own markers
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
