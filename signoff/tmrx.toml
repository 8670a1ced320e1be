# ============================================================================
# tmrx.toml : sign-off of the block top
# ============================================================================
include = "signoff/tmrx.limits.toml"
design  = "design.json"

[files]
synth = "build/tmrx/synth.v"
odb   = "build/tmrx/final.odb"
gds   = "build/tmrx/final.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "wideband"
sdc  = ["constraints/tmrx_wideband.sdc"]

[[mode]]
name = "narrowband"
sdc  = ["constraints/tmrx_narrowband.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tmrx_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tmrx_channel"
lef  = "build/tmrx_channel/tmrx_channel.lef"
gds  = "build/tmrx_channel/final.gds"
lib  = { slow = "build/tmrx_channel/tmrx_channel_slow.lib", typical = "build/tmrx_channel/tmrx_channel_typical.lib", fast = "build/tmrx_channel/tmrx_channel_fast.lib" }

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched in the flow"
