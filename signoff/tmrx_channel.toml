# ============================================================================
# tmrx_channel.toml : sign-off of the channel partition
# ============================================================================
include = "signoff/tmrx_channel.limits.toml"
design  = "designs/tmrx_channel.json"

[files]
synth = "build/tmrx_channel/synth.v"
odb   = "build/tmrx_channel/final.odb"
gds   = "build/tmrx_channel/final.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "wideband"
sdc  = ["constraints/tmrx_channel_wideband.sdc"]

[[mode]]
name = "narrowband"
sdc  = ["constraints/tmrx_channel_narrowband.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tmrx_channel_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched in the flow"

# ----------------------------------------------------------------------------
# port budgets of the channel, from the top's timing budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# baseband on clk_core: 40% of the period outside the channel
[[timing.port]]
name      = "bb_*"
modes     = ["wideband", "narrowband"]
input_pct = [0.0, 40.0]

# frames and registers on clk_host: 50%
[[timing.port]]
name       = "fo_*"
modes      = ["wideband", "narrowband"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "cr_*"
modes      = ["wideband", "narrowband"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan chains outside shift, on the clock of their registers: 50%
[[timing.port]]
name       = "scan_*"
modes      = ["wideband", "narrowband"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in shift, on clk_scan: 50%
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
