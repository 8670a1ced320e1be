# ============================================================================
# config.mk : flow settings by stage
# ============================================================================

# runs
THREADS         ?= 4

# synthesis: smallest register bank that gets its own clock gate in the
# channel (0 for none), and the carry map (empty for Yosys's own). The top
# has no gates of synthesis: in run r4 its gated branches reached their
# registers 0.75 ns before the padded tree's, and branches spread along the
# spine gave clock-pin slews up to 685 ps at typical.
CLOCK_GATE_MIN     ?= 8
CLOCK_GATE_MIN_TOP ?= 0
ADDER_MAP       ?=

# floorplan: the channel's fixed width and height in um, set at RTL freeze
# from the routed channel of run r09 (374,285 um2 of cells without fill and
# four SRAMs of 96,267 um2) at 52% utilization; empty sizes it from the
# synthesized netlist
CHANNEL_OUTLINE ?= 1452.00 1009.26

# placement: target density and setup repair
PLACE_DENSITY   ?= 0.60
REPAIR_TIMING   ?= 1

# clock tree: sinks per leaf cluster (the kit's fanout limit is 8), their
# diameter and the trunk's buffer distance, in um
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_DISTANCE         ?= 100
# a clock gate whose registers span more than this, in x or y, is cloned,
# one copy to each part of its registers (flow/cts.tcl); 0 leaves the gates
CTS_GATE_SPAN        ?= 200

# insertion target of clk_core at the slow corner and the band around it
# that the padding of the built tree aims for, in ns: the channel's inner
# share of the plan's 4.5 ns, so that sinks within half the plan's 0.3 ns
# of skew stay inside its 2.0 to 2.4 ns (2.40 until run r30: the mean
# then lay over the band), and the block's target at the top, 0.15 ns
# under the plan since the routed tree of run r21 read 0.11 ns later than its
# target (mean 4.608 ns), its west-port registers 0.28 ns (4.777 ns against
# 4.5 +- 0.2) and the block's insertion 5.122 ns against 5.1; and the
# channel's clk_host target, its mean arrival in run r17
CTS_TARGET_CHANNEL      ?= 2.25
CTS_TARGET_CHANNEL_HOST ?= 1.50
CTS_TARGET_TOP          ?= 4.35
CTS_TOLERANCE           ?= 0.10
# the channel's clk_core target of the ECO's padding on extracted wires,
# where the routed tree of run r19 read 0.06 ns earlier on average than on
# placement estimates; 0.05 ns below the tree's target, so that the padding
# keeps the mean inside the plan's 2.0 to 2.4 ns
CTS_ECO_TARGET_CHANNEL  ?= 2.20

# load in pF over which a clock buffer of a late branch becomes a buf_16 in
# the channel's ECO on extracted wires: the heaviest net of run r34's latest
# branch read 0.23 pF, the trunk nets of the channel about 0.05
CHANNEL_ECO_CLOCK_STRONG_CAP ?= 0.10

# the top's clk_core trunk from the clock switch to the spine's middle: one
# buf_16 every CTS_TRUNK_PITCH um; and the top tree's buffer distance
CTS_TRUNK_PITCH    ?= 450
CTS_DISTANCE_TOP   ?= 300
# register sinks per spine tap of the top
CTS_TAP_SINKS      ?= 96
# delay cells on clk_scan ahead of clk_host's scan mux, which put the host
# tree about 1.2 ns later at slow in scan_shift alone (run r21: host port
# registers 1.307 ns ahead of the port-register mean, against 1.2 ns)
CTS_HOST_SCAN_DELAYS ?= 2

# timing repair after the tree, in ns
SETUP_MARGIN    ?= 0.05
HOLD_MARGIN     ?= 0.05

# global routing: congested gcells that detailed routing may start with,
# and timing repair on the global routes (at the top, its buffers left the
# spine's incremental route congested, GRT-0116)
GRT_CONGESTION_LIMIT ?= 0
GRT_REPAIR           ?= 1
GRT_REPAIR_TOP       ?= 0

# detailed routing: threads and the router's last pass; the channel's ECO
# route goes on further, since its last marker (a Metal2 jog at one of SRAM
# 1's off-track pins) outlived five passes in runs r13 and r17
ROUTE_THREADS          ?= 8
ROUTE_ITERATIONS       ?= 5
CHANNEL_ECO_ITERATIONS ?= 12
# capacitance margin in percent of the channel ECO's repair on its global
# routes: extracted after the detailed route, a delay cell's long net and an
# SRAM output's net in the pin channel read 1.4 and 1.6 times their global
# route estimate in run r19 (381.8 fF against 300, 85.1 against 64)
CHANNEL_ECO_CAP_MARGIN ?= 50
# span in um over which an SRAM output net of the channel gets a buf_4 at the
# pin in the ECO: B_DOUT[21] of SRAM 3 spanned 259 um, was routed 400 um
# long and read 68.05 fF against 64 in run r22; at 150 um ten nets qualify
CHANNEL_ECO_SRAM_OUT_HPWL ?= 150
# slew in ns over which an SRAM input of the channel gets a buf_4 beside its
# pin in the ECO, three quarters of its limit of 0.5952: A_ADDR[3] of SRAMs
# 2 and 3 passed the global-route repair and read 0.63 ns once routed in
# run r24
CHANNEL_ECO_SRAM_IN_SLEW  ?= 0.45
# span in um over which a net of a drive-1 cell of the channel gets a buf_4
# beside its driver on the ECO's new global routes: two hold cells drove
# about 490 um each and read up to 0.34 pF against 0.3 in run r24
CHANNEL_ECO_WEAK_SPAN     ?= 350
# distance in um from its leaf driver over which a register's clock pin gets
# a buf_8 of its own in the channel's ECO: u_memory.write_data[16] hung 655 um
# from its leaf buffer and read 195.95 ps of clock slew at typical against
# 150 in run r24; at 250 um twelve sinks qualify
CHANNEL_ECO_CLOCK_REACH   ?= 250
# clock-pin slew in ns at slow, on the channel ECO's extracted wires, over
# which the pin's driver becomes a buf_16: sign-off's limit is 150 ps at
# typical, and u_reader.queued[0] read 0.266 ns at slow against 153.07 ps
# at typical in run r38
CHANNEL_ECO_CLOCK_SLEW ?= 0.20
# distance in um from its driver over which an SRAM input of the channel gets
# an antenna diode beside its pin in the ECO: B_ADDR[3] of SRAMs 2 and 3,
# driven from 560 and 660 um away over the SRAM column, broke the antenna
# rule by process step on Metal2 and Metal3 in run r26; at 300 um 102 of
# the 208 SRAM inputs that logic drives qualify
CHANNEL_ECO_SRAM_DIODE_REACH ?= 300
# the same margin at the top, whose spine nets to four channels read up to
# 361 fF against 300 at sign-off in run r21 after passing the ECO's repair
# with 20%; and the setup margin of the top ECO's repair on extracted wires,
# since sign-off read setup 0.2 ns worse than the flow's own extraction
# there (-0.313 ns against -0.113 ns)
TOP_ECO_CAP_MARGIN     ?= 50
TOP_ECO_SETUP_MARGIN   ?= 0.25
# hold margin of the top's last repair on routed wires, in scan_shift, and
# the router's last pass there (one Metal2 short to VDD outlived five
# passes in run r23)
TOP_ECO_FINAL_HOLD_MARGIN ?= 0.20
TOP_ECO_FINAL_ITERATIONS  ?= 12

# hand-off views: the channel stage that the top is built on (final, or
# placed for estimates)
CHANNEL_VIEW_STAGE ?= final
