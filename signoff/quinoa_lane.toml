# ==========================================================================
# quinoa_lane.toml
# Sign-off configuration of the lane partition
# ==========================================================================

include = "signoff/quinoa_lane.limits.toml"
design  = "designs/quinoa_lane.json"

[files]
synth = "build/quinoa_lane/synth.v"

# window store SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# lane 0 under the top's steady 16-tap traffic
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/quinoa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quinoa_lane.shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# Every lane port meets a spine register next to the port group.
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 1.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20
