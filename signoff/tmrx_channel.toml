# ============================================================================
# tmrx_channel.toml : sign-off of the channel partition
# ============================================================================
include = "signoff/tmrx_channel.limits.toml"
design  = "designs/tmrx_channel.json"

# the channel's build folder
[vars]
dir = "build/tmrx_channel"

[files]
synth = "$dir/synth.v"
odb   = "$dir/final.odb"
gds   = "$dir/final.gds"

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

# ----------------------------------------------------------------------------
# crossings, as the Channel Control document lists them
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["control_enable", "running", "g_ownership[*].u_ownership.busy", "g_ownership[*].u_ownership.full",
          "u_apply.request_toggle", "u_apply.acknowledge_toggle",
          "u_snapshot.capture_toggle", "u_snapshot.acknowledge_toggle"]
reason = "single-bit levels and toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["host_bitsync_ki_shift", "host_bitsync_kp_shift", "host_cic_decimation_m1", "host_cic_shift",
          "host_costas_ki_shift", "host_costas_kp_shift", "host_frame_words", "host_sc_freq",
          "host_symbol_freq", "host_sync_mask", "host_sync_threshold", "host_sync_word"]
to     = ["config_core"]
reason = "applied fields, held on clk_host and loaded on clk_core under the synchronized apply toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.held"]
to     = ["status_host"]
reason = "status held on clk_core and loaded on clk_host under the synchronized snapshot toggle"

[[crossing]]
scheme = "qualified"
from   = ["g_ownership[*].u_ownership.last_word"]
to     = ["u_reader.last_address"]
reason = "last word address held while the buffer is full, read under the synchronized full level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes  = ["wideband", "narrowband"]
reason = "raw core reset into its synchronizer on the ungated clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_host_n"]
to     = ["u_host_reset.stage_1", "u_host_reset.stage_2", "u_host_reset_core.stage_1", "u_host_reset_core.stage_2"]
modes  = ["wideband", "narrowband"]
reason = "raw host reset into its synchronizers on clk_host and, as the handover reset, on clk_core"

# ----------------------------------------------------------------------------
# decks
# ----------------------------------------------------------------------------
# The extra rules are left out, as a release leaves them out over 10,000
# cells. They passed on the channel of run r22, where their longest deck
# took 1 h 42 min, most of a sign-off run.
[decks]
extra_rules = false
