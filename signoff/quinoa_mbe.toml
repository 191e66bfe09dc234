# ==========================================================================
# quinoa_mbe.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/quinoa_mbe.limits.toml"
design  = "designs/quinoa_mbe.json"

[files]
synth = "build/quinoa_mbe/synth.v"

# window store SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# steady 16-tap traffic between the run's own markers
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
# Six taps per rail on TopMetal2, three north and three south, as the
# grid script writes them to taps.txt for the placed die.
sources.VDD = [["TopMetal2", 598.40, 1978.78], ["TopMetal2", 1795.20, 1978.78], ["TopMetal2", 2992.00, 1978.78], ["TopMetal2", 598.40, 78.78], ["TopMetal2", 1795.20, 78.78], ["TopMetal2", 2992.00, 78.78]]
sources.VSS = [["TopMetal2", 598.40, 1928.78], ["TopMetal2", 1795.20, 1928.78], ["TopMetal2", 2992.00, 1928.78], ["TopMetal2", 598.40, 28.78], ["TopMetal2", 1795.20, 28.78], ["TopMetal2", 2992.00, 28.78]]

# hardened lane partition, views written by the lane flow
[[macro]]
name = "quinoa_lane"
lef  = "build/quinoa_lane/pnr/quinoa_lane.lef"
lib  = { slow = "build/quinoa_lane/pnr/quinoa_lane_slow_1p08V_125C.lib", typical = "build/quinoa_lane/pnr/quinoa_lane_typ_1p20V_25C.lib", fast = "build/quinoa_lane/pnr/quinoa_lane_fast_1p32V_m40C.lib" }

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/quinoa_mbe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quinoa_mbe.shift.sdc"]

# ==========================================================================
# Port budgets beyond the locked ones
# ==========================================================================

# Each ready signal takes its group's budget in its own direction.
[[timing.port]]
name      = "pix_ready"
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "win_ready"
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "cmd_ready"
output_ns = [0.0, 3.7]

[[timing.port]]
name      = "hresetn"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "test_bist_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
