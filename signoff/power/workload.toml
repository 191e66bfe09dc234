# ==========================================================================
# workload.toml
# Steady 16-tap traffic, the peak workload
# ==========================================================================

# between the run's own markers
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
