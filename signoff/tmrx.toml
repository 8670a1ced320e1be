# ============================================================================
# tmrx.toml : sign-off of the block top
# ============================================================================
include = "signoff/tmrx.limits.toml"
design  = "design.json"

# the build folders of the top and of the hardened channel; CI places the
# levels in a folder of its own
[vars]
top     = "build/tmrx"
channel = "build/tmrx_channel"

[files]
synth = "$top/synth.v"
odb   = "$top/final.odb"
gds   = "$top/final.gds"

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
lef  = "$channel/tmrx_channel.lef"
gds  = "$channel/final.gds"
lib  = { slow = "$channel/tmrx_channel_slow.lib", typical = "$channel/tmrx_channel_typical.lib", fast = "$channel/tmrx_channel_fast.lib" }

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that the flow's scan stitching puts where chain 1 passes between clk_host, clk_wb and clk_nb registers"

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched in the flow"

# ----------------------------------------------------------------------------
# port budgets that the locked limits leave to the implementation
# ----------------------------------------------------------------------------
# scan chains outside shift, on the clock of their registers: 50%
[[timing.port]]
name       = "scan_*"
modes      = ["wideband", "narrowband"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port in shift, on clk_scan: 50%
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# crossings, as the Clocking document lists them
# ----------------------------------------------------------------------------
# Synthesis names the accepted select after the top's wire, which the clock
# switch and the source guard both read.
[[crossing]]
scheme = "synchroniser"
from   = ["clock_select_taken", "u_clock_switch.enable_wb", "u_clock_switch.enable_nb",
          "u_clock_switch.state_wb", "u_clock_switch.state_nb",
          "u_config_apply.request_toggle", "u_config_apply.acknowledge_toggle",
          "u_status_snapshot.capture_toggle", "u_status_snapshot.acknowledge_toggle"]
reason = "the clock select, the switch's cross enables and states, and the apply and snapshot toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["bb_select_host", "freq_base_host", "lock_threshold_host", "lock_window_host",
          "loop_close_host", "loop_ki_host", "loop_kii_host", "loop_kp_host"]
to     = ["config_core"]
reason = "applied fields, held on clk_host and loaded on clk_core under the synchronized apply toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status_snapshot.held"]
to     = ["status_host"]
reason = "status held on clk_core and loaded on clk_host under the synchronized snapshot toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["wideband", "narrowband"]
reason = "raw core reset into its synchronizers on clk_wb, clk_nb and clk_core, and as seen on clk_host"

[[crossing]]
scheme = "reset"
from   = ["rst_host_n"]
to     = ["u_reset_host.stage_1", "u_reset_host.stage_2", "u_reset_host_seen.stage_1", "u_reset_host_seen.stage_2",
          "u_reset_host_apply.stage_1"]
modes  = ["wideband", "narrowband"]
reason = "raw host reset into its synchronizers on clk_host and, as seen by the core side, on clk_core (the apply's first stage takes it on D)"

# ----------------------------------------------------------------------------
# decks
# ----------------------------------------------------------------------------
# The extra rules are left out, as a release leaves them out over 10,000
# cells. Their longest deck took 1 h 42 min on one channel in run r22, and
# the top's flat layout holds four channels, so it would outlast a run.
[decks]
extra_rules = false
