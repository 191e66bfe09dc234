# ==========================================================================
# quinoa_lane.toml
# Sign-off configuration of the lane partition
# ==========================================================================

include = ["signoff/quinoa_lane.limits.toml", "signoff/power/$power_corner.toml", "signoff/power/$power_run.toml"]
design  = "designs/quinoa_lane.json"

# The flow's folder, which a run may point elsewhere with -D pnr=...
[vars]
pnr = "build/quinoa_lane/pnr"

# Power and drop at the slow corner on the workload, as at the top
power_corner = "slow"
power_run    = "workload"

[files]
synth = "build/quinoa_lane/synth.v"
def   = "$pnr/10_finish.def"
gds   = "$pnr/quinoa_lane.filled.gds"

# window store SRAMs
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/sram_model.sv"

# busy and latency at the lane's own ports, which the top's testbench cannot see
[[extra_bench]]
top      = "quinoa_lane_tb"
files    = ["tb/quinoa_lane_tb.sv"]
inc      = ["rtl"]
plusargs = ["+test=busy", "+test=latency"]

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

# ==========================================================================
# Layout additions
# ==========================================================================

# The RTL declares the scan ports and ties scan_out low. The flow swaps in
# the scan flops after the floorplan and stitches the chains by location
# after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"

# The SRAM's Liberty states the read data load limit as 6.4e-14 under a
# picofarad unit, which no load can meet. The flow times these pins to
# 64 fF, the end of the view's delay tables.
[[timing.macro_pin]]
name   = ["u_source_window.g_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the kit's view gives a load limit of 6.4e-14 pF on the read data, a unit slip for 64 fF"
