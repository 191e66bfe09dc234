# ==========================================================================
# rate.toml
# Mixed traffic at 7 taps on average
# ==========================================================================

# between the run's own markers
[power]
workload = "test=rate"
from_ns  = "rate_start_ns"
to_ns    = "rate_end_ns"
