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
