# ==========================================================================
# quinoa_mbe.toml
# Sign-off configuration of the top level
# ==========================================================================

include = ["signoff/quinoa_mbe.limits.toml", "signoff/power/$power_corner.toml", "signoff/power/$power_run.toml", "$lane_power"]
design  = "designs/quinoa_mbe.json"

# The die is 7 mm2, so every tool gets three times its usual time.
patience = 3

# The flow's folders, which a run may point elsewhere with -D
[vars]
pnr          = "build/quinoa_mbe/pnr"
handoff      = "build/quinoa_lane/handoff"

# Power and drop are signed off at the slow corner of the specification on
# the workload. Other corners and runs go to their own output folders, and
# lane_power then names a file that gives each lane the power of the lane's
# run of the same corner and run.
power_corner = "slow"
power_run    = "workload"
lane_power   = "signoff/power/own_lane.toml"

[files]
synth = "build/quinoa_mbe/synth.v"
def   = "$pnr/10_finish.def"
gds   = "$pnr/quinoa_mbe.filled.gds"

# window store SRAMs inside the lanes
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/sram_model.sv"

[power]
# Six taps per rail on TopMetal2, three north and three south, as the
# grid script writes them to taps.txt for the placed die.
sources.VDD = [["TopMetal2", 590.40, 1978.78], ["TopMetal2", 1771.20, 1978.78], ["TopMetal2", 2952.00, 1978.78], ["TopMetal2", 590.40, 78.78], ["TopMetal2", 1771.20, 78.78], ["TopMetal2", 2952.00, 78.78]]
sources.VSS = [["TopMetal2", 590.40, 1928.78], ["TopMetal2", 1771.20, 1928.78], ["TopMetal2", 2952.00, 1928.78], ["TopMetal2", 590.40, 28.78], ["TopMetal2", 1771.20, 28.78], ["TopMetal2", 2952.00, 28.78]]

# hardened lane partition, hand-off views of the routed lane
[[macro]]
name = "quinoa_lane"
lef  = "$handoff/quinoa_lane.lef"
gds  = "$handoff/quinoa_lane.gds"
lib  = { slow = "$handoff/quinoa_lane_slow_1p08V_125C.lib", typical = "$handoff/quinoa_lane_typ_1p20V_25C.lib", fast = "$handoff/quinoa_lane_fast_1p32V_m40C.lib" }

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

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["test_bist_start"]
to     = ["u_clock_root.u_bist_sync.stage_one"]
reason = "SRAM test start from the test controller, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.commit_request", "u_banks.commit_acknowledge"]
reason = "commit request and acknowledge between hclk and clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_one", "u_reset_sync.stage_two"]
reason = "core reset, asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_banks.u_ahb_reset_sync.stage_one"]
reason = "AHB reset seen in the clk domain as a clear of the commit handshake"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.stage_two"]
reason = "core reset seen in the hclk domain as a clear of the commit handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.commit_bank", "u_ahb_slave.staging"]
to     = ["u_banks.target_bank", "u_dispatch.cmd_ready", "u_banks.bank0_coefficients", "u_banks.bank1_coefficients"]
reason = "the staging bank and the target bank are held still from the COMMIT write until the acknowledge, and the clk side reads them only while the synchronized request qualifies the copy"

# ==========================================================================
# Layout additions
# ==========================================================================

# The RTL declares the scan ports and ties the top's own scan_out bits low.
# The flow swaps in the scan flops after the floorplan and stitches the
# chains by location after global placement, through the lanes.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"


# ==========================================================================
# Unread inputs
# ==========================================================================

# The AHB slave takes word transfers alone (any other size gets ERROR), so
# the two low address bits are never read; it treats NONSEQ and SEQ alike,
# so only the upper bit of the transfer type is read; and it ignores the
# burst type and protection (doc/interface.rst, sections 1 and 4).
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
          "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "AHB address bits, transfer type bit, burst type and protection that a word-only single-transfer slave does not need"

# Bits 63:53 of a tile command are reserved and ignored (doc/interface.rst,
# section 2.3).
[[allow]]
what   = "unread_input"
names  = ["cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]",
          "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved bits of the tile command, ignored by the dispatcher"
