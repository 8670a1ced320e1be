# ============================================================================
# Makefile : Morioka-TMRX flow from RTL to placement, by level
# ============================================================================
# Each stage of each level is redone when the content of its inputs changes.
# A stamp beside the product holds their hashes (flow/stamp.sh), and a
# product depends on its stamp alone. The stage before is an order-only
# prerequisite of the stamp, so it is brought up to date first but its date
# never counts.

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk

BUILD      ?= build
FLOW_DIR   := flow
PDK        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM       := RM_IHPSG13_2P_256x32_c2_bm_bist

TECH_LEF   := $(PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF   := $(PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LIB_SLOW   := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF   := $(PDK)/sg13g2_sram/lef/$(SRAM).lef
SRAM_SLOW  := $(PDK)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
LIB_TYP    := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP   := $(PDK)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
LIB_FAST   := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST  := $(PDK)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS   := $(PDK)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS   := $(PDK)/sg13g2_sram/gds/$(SRAM).gds
LAYER_MAP  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# RTL of each level as its design file lists it
rtl-of      = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
CHANNEL_RTL ?= $(call rtl-of,designs/tmrx_channel.json)
TOP_RTL     ?= $(if $(wildcard design.json),$(call rtl-of,design.json),$(sort $(wildcard rtl/*.sv)))
CHANNEL    := $(BUILD)/tmrx_channel
TOP        := $(BUILD)/tmrx

# the hardened channel as the top sees it, written from the routed channel
# (CHANNEL_VIEW_STAGE=placed gives estimates for a quick top)
CHANNEL_LEF      := $(CHANNEL)/tmrx_channel.lef
CHANNEL_LIB      := $(CHANNEL)/tmrx_channel_slow.lib
CHANNEL_LIB_FAST := $(CHANNEL)/tmrx_channel_fast.lib
CHANNEL_VIEW_ODB := $(CHANNEL)/$(CHANNEL_VIEW_STAGE).odb
# the channel's clock arrivals at the stage of its views (final or placed
# estimates), whose clk_core mean the top's tree counts at the channel pins
CHANNEL_CLOCKS   := $(CHANNEL)/reports/$(if $(filter final,$(CHANNEL_VIEW_STAGE)),final,cts)_clocks.txt

# the top's own views, written from its final database
TOP_LEF          := $(TOP)/tmrx.lef
TOP_LIB          := $(TOP)/tmrx_slow.lib
TOP_LIB_TYP      := $(TOP)/tmrx_typical.lib
TOP_LIB_FAST     := $(TOP)/tmrx_fast.lib

QT_QPA_PLATFORM := offscreen
export QT_QPA_PLATFORM PLACE_DENSITY REPAIR_TIMING THREADS FLOW_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_FAST FLOW_HOME \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DISTANCE SETUP_MARGIN HOLD_MARGIN ROUTE_ITERATIONS GRT_CONGESTION_LIMIT GRT_REPAIR

YOSYS      := yosys -q
OPENROAD   := openroad -no_init -no_splash -exit
STAMP      := $(FLOW_DIR)/stamp.sh

# settings of each level
channel-env = LEVEL=tmrx_channel LEVEL_DIR=$(CHANNEL) HARDENED= \
  MACRO_LEF="$(SRAM_LEF)" MACRO_LIB_SLOW="$(SRAM_SLOW)" MACRO_LIB_FAST="$(SRAM_FAST)" \
  MACRO_GDS="$(SRAM_GDS)" PERIOD_PS=7407 CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) ADDER_MAP=$(ADDER_MAP) \
  MODES="wideband narrowband scan_shift"
top-env     = LEVEL=tmrx LEVEL_DIR=$(TOP) HARDENED=tmrx_channel KEEP_REGISTERS="*.u_repeater.bb_*_out" \
  KEEP_MODULES="tmrx_prefix_add*lock_detector* tmrx_prefix_add*carrier_filter*" \
  MACRO_LEF="$(SRAM_LEF) $(CHANNEL_LEF)" MACRO_LIB_SLOW="$(SRAM_SLOW) $(CHANNEL_LIB)" \
  MACRO_LIB_FAST="$(SRAM_FAST) $(CHANNEL_LIB_FAST)" MACRO_GDS="$(SRAM_GDS) $(CHANNEL)/final.gds" \
  PERIOD_PS=7407 CLOCK_GATE_MIN=$(CLOCK_GATE_MIN_TOP) ADDER_MAP=$(ADDER_MAP) MODES="wideband narrowband scan_shift"

CHANNEL_SDC := $(wildcard constraints/tmrx_channel_*.sdc)
TOP_SDC     := $(filter-out $(CHANNEL_SDC),$(wildcard constraints/tmrx_*.sdc))

.PHONY: all channel top check images channel-synth channel-floorplan channel-scan channel-pdn channel-place \
        channel-cts channel-grt channel-route channel-eco channel-fill channel-gds channel-views channel-abstract \
        top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-fill top-gds top-views \
        check early clean FORCE
all: channel top
channel: channel-gds channel-views
top: top-gds top-views

# ----------------------------------------------------------------------------
# channel
# ----------------------------------------------------------------------------
channel-synth:     $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-scan:      $(CHANNEL)/scan.odb
channel-pdn:       $(CHANNEL)/pdn.odb
channel-place:     $(CHANNEL)/placed.odb
channel-cts:       $(CHANNEL)/cts.odb
channel-grt:       $(CHANNEL)/grt.odb
channel-route:     $(CHANNEL)/routed.odb
channel-eco:       $(CHANNEL)/eco.odb
channel-fill:      $(CHANNEL)/final.odb
channel-gds:       $(CHANNEL)/final.gds
channel-views:     $(CHANNEL_LIB)
channel-abstract:  channel-views

$(CHANNEL)/synth.stamp: FORCE
	@$(STAMP) $@ $(CHANNEL_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(LIB_SLOW) $(SRAM_SLOW) '$(channel-env)'
$(CHANNEL)/synth.v: $(CHANNEL)/synth.stamp
	$(channel-env) RTL="$(CHANNEL_RTL)" $(YOSYS) -l $(CHANNEL)/synth.log -c $(FLOW_DIR)/synth.tcl >/dev/null

$(CHANNEL)/floorplan.stamp: FORCE | $(CHANNEL)/synth.v
	@$(STAMP) $@ $(CHANNEL)/synth.v $(FLOW_DIR)/open.tcl $(FLOW_DIR)/floorplan_channel.tcl "CHANNEL_OUTLINE=$(CHANNEL_OUTLINE)"
$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp
	$(channel-env) CHANNEL_OUTLINE="$(CHANNEL_OUTLINE)" $(OPENROAD) -log $(CHANNEL)/floorplan.log $(FLOW_DIR)/floorplan_channel.tcl

$(CHANNEL)/scan.stamp: FORCE | $(CHANNEL)/floorplan.odb
	@$(STAMP) $@ $(CHANNEL)/floorplan.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/scan.tcl
$(CHANNEL)/scan.odb: $(CHANNEL)/scan.stamp
	$(channel-env) START_ODB=$(CHANNEL)/floorplan.odb $(OPENROAD) -log $(CHANNEL)/scan.log $(FLOW_DIR)/scan.tcl

$(CHANNEL)/pdn.stamp: FORCE | $(CHANNEL)/scan.odb
	@$(STAMP) $@ $(CHANNEL)/scan.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/pdn_channel.tcl
$(CHANNEL)/pdn.odb: $(CHANNEL)/pdn.stamp
	$(channel-env) START_ODB=$(CHANNEL)/scan.odb $(OPENROAD) -log $(CHANNEL)/pdn.log $(FLOW_DIR)/pdn_channel.tcl

$(CHANNEL)/place.stamp: FORCE | $(CHANNEL)/pdn.odb
	@$(STAMP) $@ $(CHANNEL)/pdn.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_TIMING=$(REPAIR_TIMING)
$(CHANNEL)/placed.odb: $(CHANNEL)/place.stamp
	$(channel-env) START_ODB=$(CHANNEL)/pdn.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  $(OPENROAD) -log $(CHANNEL)/place.log $(FLOW_DIR)/place.tcl

$(CHANNEL)/cts.stamp: FORCE | $(CHANNEL)/placed.odb
	@$(STAMP) $@ $(CHANNEL)/placed.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl \
	  $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC) CTS=$(CTS_CLUSTER_SIZE),$(CTS_CLUSTER_DIAMETER),$(CTS_DISTANCE),$(CTS_GATE_SPAN) \
	  MARGINS=$(SETUP_MARGIN),$(HOLD_MARGIN) TARGET=$(CTS_TARGET_CHANNEL),$(CTS_TARGET_CHANNEL_HOST),$(CTS_TOLERANCE)
$(CHANNEL)/cts.odb: $(CHANNEL)/cts.stamp
	$(channel-env) CORNERS="slow fast" START_ODB=$(CHANNEL)/placed.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  CTS_TARGET=$(CTS_TARGET_CHANNEL) CTS_TARGET_HOST=$(CTS_TARGET_CHANNEL_HOST) CTS_TOLERANCE=$(CTS_TOLERANCE) \
	  CTS_GATE_SPAN=$(CTS_GATE_SPAN) $(OPENROAD) -log $(CHANNEL)/cts.log $(FLOW_DIR)/cts.tcl

$(CHANNEL)/grt.stamp: FORCE | $(CHANNEL)/cts.odb
	@$(STAMP) $@ $(CHANNEL)/cts.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC)
$(CHANNEL)/grt.odb: $(CHANNEL)/grt.stamp
	$(channel-env) CORNERS="slow fast" START_ODB=$(CHANNEL)/cts.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  $(OPENROAD) -log $(CHANNEL)/grt.log $(FLOW_DIR)/route.tcl

$(CHANNEL)/routed.stamp: FORCE | $(CHANNEL)/grt.odb
	@$(STAMP) $@ $(CHANNEL)/grt.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/detail_route.tcl ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
$(CHANNEL)/routed.odb: $(CHANNEL)/routed.stamp
	$(channel-env) THREADS=$(ROUTE_THREADS) START_ODB=$(CHANNEL)/grt.odb \
	  $(OPENROAD) -log $(CHANNEL)/route.log $(FLOW_DIR)/detail_route.tcl

# ECO on the routed channel: clk_core sped up and padded on extracted wires, slew,
# capacitance and hold on extracted wires in wideband, with buffers beside
# the pins of nets over their limits, then hold in scan_shift, after which
# the channel is routed again, repaired on its new global routes (hold too,
# and capacitance with a wider margin) and its antennas on the detailed
# routes (flow/eco.tcl)
CHANNEL_ECO_WIDEBAND := ECO_DRIVE=1 ECO_CLOCK_TARGETS="clk_core $(CTS_ECO_TARGET_CHANNEL)" \
  ECO_CLOCK_TOLERANCE=$(CTS_TOLERANCE) ECO_CLOCK_STRONG_CAP=$(CHANNEL_ECO_CLOCK_STRONG_CAP) \
  ECO_SRAM_OUT_HPWL=$(CHANNEL_ECO_SRAM_OUT_HPWL) \
  ECO_SRAM_IN_SLEW=$(CHANNEL_ECO_SRAM_IN_SLEW) ECO_CLOCK_REACH=$(CHANNEL_ECO_CLOCK_REACH) \
  ECO_CLOCK_SLEW=$(CHANNEL_ECO_CLOCK_SLEW)
CHANNEL_ECO_ROUTE    := ECO_GRT_REPAIR=1 ECO_ANTENNA_ROUNDS=2 ROUTE_ITERATIONS=$(CHANNEL_ECO_ITERATIONS) \
  ECO_GRT_CAP_MARGIN=$(CHANNEL_ECO_CAP_MARGIN) ECO_GRT_HOLD=1 ECO_SRAM_IN_SLEW=$(CHANNEL_ECO_SRAM_IN_SLEW) \
  ECO_WEAK_SPAN=$(CHANNEL_ECO_WEAK_SPAN) ECO_SRAM_DIODE_REACH=$(CHANNEL_ECO_SRAM_DIODE_REACH) ECO_PORT_DIODES=1
$(CHANNEL)/eco_wideband.stamp: FORCE | $(CHANNEL)/routed.odb
	@$(STAMP) $@ $(CHANNEL)/routed.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_balance.tcl \
	  $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC) MARGINS=$(HOLD_MARGIN) $(CHANNEL_ECO_WIDEBAND)
$(CHANNEL)/eco_wideband.odb: $(CHANNEL)/eco_wideband.stamp
	$(channel-env) CORNERS="slow fast" START_ODB=$(CHANNEL)/routed.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  ECO_MODE=wideband ECO_STEPS="design hold" ECO_ROUTE=0 OUT_ODB=$@ $(CHANNEL_ECO_WIDEBAND) \
	  $(OPENROAD) -log $(CHANNEL)/eco_wideband.log $(FLOW_DIR)/eco.tcl

$(CHANNEL)/eco.stamp: FORCE | $(CHANNEL)/eco_wideband.odb
	@$(STAMP) $@ $(CHANNEL)/eco_wideband.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/timing.tcl \
	  $(CHANNEL_SDC) MARGINS=$(HOLD_MARGIN) $(CHANNEL_ECO_ROUTE)
$(CHANNEL)/eco.odb: $(CHANNEL)/eco.stamp
	$(channel-env) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) START_ODB=$(CHANNEL)/eco_wideband.odb \
	  SDC=constraints/tmrx_channel_scan_shift.sdc ECO_MODE=scan_shift ECO_STEPS=hold ECO_ROUTE=1 OUT_ODB=$@ \
	  $(CHANNEL_ECO_ROUTE) $(OPENROAD) -log $(CHANNEL)/eco_scan_shift.log $(FLOW_DIR)/eco.tcl

$(CHANNEL)/final.stamp: FORCE | $(CHANNEL)/eco.odb
	@$(STAMP) $@ $(CHANNEL)/eco.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC)
$(CHANNEL)/final.odb: $(CHANNEL)/final.stamp
	$(channel-env) CORNERS="slow fast" START_ODB=$(CHANNEL)/eco.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  $(OPENROAD) -log $(CHANNEL)/fill.log $(FLOW_DIR)/fill.tcl

$(CHANNEL)/gds.stamp: FORCE | $(CHANNEL)/final.odb
	@$(STAMP) $@ $(CHANNEL)/final.def $(FLOW_DIR)/stream.py
$(CHANNEL)/final.gds: $(CHANNEL)/gds.stamp
	klayout -b -r $(FLOW_DIR)/stream.py -rd design=tmrx_channel -rd in_def=$(CHANNEL)/final.def -rd out=$@ \
	  -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  >$(CHANNEL)/gds.log 2>&1 || { tail $(CHANNEL)/gds.log; exit 1; }

# One session for each corner, so that no view takes another's delays
$(CHANNEL)/abstract.stamp: FORCE | $(CHANNEL_VIEW_ODB)
	@$(STAMP) $@ $(CHANNEL_VIEW_ODB) $(FLOW_DIR)/open.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC)
$(CHANNEL_LIB) $(CHANNEL_LEF) $(CHANNEL_LIB_FAST) &: $(CHANNEL)/abstract.stamp
	for corner in typical fast slow; do \
	  case $$corner in \
	    typical) libs="$(LIB_TYP) $(SRAM_TYP)" ;; \
	    fast)    libs="$(LIB_FAST) $(SRAM_FAST)" ;; \
	    slow)    libs="$(LIB_SLOW) $(SRAM_SLOW)" ;; \
	  esac; \
	  $(channel-env) START_ODB=$(CHANNEL_VIEW_ODB) SDC=constraints/tmrx_channel_wideband.sdc \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	    $(OPENROAD) -log $(CHANNEL)/abstract_$$corner.log $(FLOW_DIR)/abstract.tcl; \
	done

# ----------------------------------------------------------------------------
# top
# ----------------------------------------------------------------------------
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/placed.odb
top-cts:       $(TOP)/cts.odb
top-grt:       $(TOP)/grt.odb
top-route:     $(TOP)/routed.odb
top-eco:       $(TOP)/eco.odb
top-fill:      $(TOP)/final.odb
top-gds:       $(TOP)/final.gds
top-views:     $(TOP_LIB)

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(LIB_SLOW) $(SRAM_SLOW) '$(top-env)'
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(top-env) MACRO_LIB_SLOW="$(SRAM_SLOW)" RTL="$(TOP_RTL)" $(YOSYS) -l $(TOP)/synth.log -c $(FLOW_DIR)/synth.tcl >/dev/null

$(TOP)/floorplan.stamp: FORCE | $(TOP)/synth.v $(CHANNEL_LIB)
	@$(STAMP) $@ $(TOP)/synth.v $(CHANNEL_LEF) $(CHANNEL_LIB) $(FLOW_DIR)/open.tcl $(FLOW_DIR)/floorplan_top.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(top-env) $(OPENROAD) -log $(TOP)/floorplan.log $(FLOW_DIR)/floorplan_top.tcl

$(TOP)/scan.stamp: FORCE | $(TOP)/floorplan.odb
	@$(STAMP) $@ $(TOP)/floorplan.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/scan.tcl
$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(top-env) START_ODB=$(TOP)/floorplan.odb $(OPENROAD) -log $(TOP)/scan.log $(FLOW_DIR)/scan.tcl

$(TOP)/pdn.stamp: FORCE | $(TOP)/scan.odb
	@$(STAMP) $@ $(TOP)/scan.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/pdn_top.tcl
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(top-env) START_ODB=$(TOP)/scan.odb $(OPENROAD) -log $(TOP)/pdn.log $(FLOW_DIR)/pdn_top.tcl

$(TOP)/place.stamp: FORCE | $(TOP)/pdn.odb
	@$(STAMP) $@ $(TOP)/pdn.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_TIMING=$(REPAIR_TIMING)
$(TOP)/placed.odb: $(TOP)/place.stamp
	$(top-env) START_ODB=$(TOP)/pdn.odb SDC=constraints/tmrx_wideband.sdc \
	  $(OPENROAD) -log $(TOP)/place.log $(FLOW_DIR)/place.tcl

$(TOP)/cts.stamp: FORCE | $(TOP)/placed.odb
	@$(STAMP) $@ $(TOP)/placed.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/cts_top.tcl $(FLOW_DIR)/clock_balance.tcl \
	  $(FLOW_DIR)/timing.tcl $(TOP_SDC) $(CHANNEL_LIB) $(CHANNEL_LIB_FAST) $(CHANNEL_CLOCKS) \
	  CTS=$(CTS_CLUSTER_SIZE),$(CTS_CLUSTER_DIAMETER),$(CTS_DISTANCE_TOP),$(CTS_TRUNK_PITCH),$(CTS_TAP_SINKS),$(CTS_HOST_SCAN_DELAYS) \
	  MARGINS=$(SETUP_MARGIN),$(HOLD_MARGIN) TARGET=$(CTS_TARGET_TOP),$(CTS_TOLERANCE)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(top-env) CORNERS="slow fast" START_ODB=$(TOP)/placed.odb SDC=constraints/tmrx_wideband.sdc \
	  CTS_DISTANCE=$(CTS_DISTANCE_TOP) CTS_TRUNK_PITCH=$(CTS_TRUNK_PITCH) CTS_TAP_SINKS=$(CTS_TAP_SINKS) \
	  CTS_HOST_SCAN_DELAYS=$(CTS_HOST_SCAN_DELAYS) CTS_TARGET=$(CTS_TARGET_TOP) CTS_TOLERANCE=$(CTS_TOLERANCE) \
	  CTS_MACRO_OFFSETS="tmrx_channel $$(awk '$$1 == "clk_core" && $$2 == "slow" {print $$5}' $(CHANNEL_CLOCKS))" \
	  CTS_HOST_OFFSETS="tmrx_channel $$(awk '$$1 == "clk_host" && $$2 == "slow" {print $$5}' $(CHANNEL_CLOCKS))" \
	  $(OPENROAD) -log $(TOP)/cts.log $(FLOW_DIR)/cts_top.tcl

$(TOP)/grt.stamp: FORCE | $(TOP)/cts.odb
	@$(STAMP) $@ $(TOP)/cts.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  GRT_REPAIR=$(GRT_REPAIR_TOP)
$(TOP)/grt.odb: $(TOP)/grt.stamp
	$(top-env) GRT_REPAIR=$(GRT_REPAIR_TOP) CORNERS="slow fast" START_ODB=$(TOP)/cts.odb SDC=constraints/tmrx_wideband.sdc \
	  $(OPENROAD) -log $(TOP)/grt.log $(FLOW_DIR)/route.tcl

$(TOP)/routed.stamp: FORCE | $(TOP)/grt.odb
	@$(STAMP) $@ $(TOP)/grt.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/detail_route.tcl ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
$(TOP)/routed.odb: $(TOP)/routed.stamp
	$(top-env) THREADS=$(ROUTE_THREADS) START_ODB=$(TOP)/grt.odb \
	  $(OPENROAD) -log $(TOP)/route.log $(FLOW_DIR)/detail_route.tcl

# ECO on the routed top as on the channel: slew, capacitance, setup and hold
# on extracted wires in wideband, with buffers beside the pins of nets over
# their limits, then hold in scan_shift, and the top routed again, repaired
# on its new global routes (hold too, since sign-off of run r21 read -0.033 ns
# in scan_shift at fast in the clock switch after the flow's repair) and its
# antennas on the detailed routes (flow/eco.tcl)
TOP_ECO_WIDEBAND := ECO_DRIVE=1 ECO_SETUP=1 ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
TOP_ECO_ROUTE    := ECO_GRT_REPAIR=1 ECO_ANTENNA_ROUNDS=2 ECO_GRT_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) ECO_GRT_HOLD=1
$(TOP)/eco_wideband.stamp: FORCE | $(TOP)/routed.odb
	@$(STAMP) $@ $(TOP)/routed.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  MARGINS=$(HOLD_MARGIN) $(TOP_ECO_WIDEBAND)
$(TOP)/eco_wideband.odb: $(TOP)/eco_wideband.stamp
	$(top-env) CORNERS="slow fast" START_ODB=$(TOP)/routed.odb SDC=constraints/tmrx_wideband.sdc \
	  ECO_MODE=wideband ECO_STEPS="design hold" ECO_ROUTE=0 OUT_ODB=$@ $(TOP_ECO_WIDEBAND) \
	  $(OPENROAD) -log $(TOP)/eco_wideband.log $(FLOW_DIR)/eco.tcl

$(TOP)/eco.stamp: FORCE | $(TOP)/eco_wideband.odb
	@$(STAMP) $@ $(TOP)/eco_wideband.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/timing.tcl \
	  $(TOP_SDC) MARGINS=$(HOLD_MARGIN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(TOP_ECO_ROUTE)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(top-env) CORNERS="slow fast" THREADS=$(ROUTE_THREADS) START_ODB=$(TOP)/eco_wideband.odb \
	  SDC=constraints/tmrx_scan_shift.sdc ECO_MODE=scan_shift ECO_STEPS=hold ECO_ROUTE=1 OUT_ODB=$@ $(TOP_ECO_ROUTE) \
	  $(OPENROAD) -log $(TOP)/eco_scan_shift.log $(FLOW_DIR)/eco.tcl

# last slew and capacitance repair on the routed wires, with only the
# touched nets routed again (flow/eco_final.tcl). The channel has none: its
# router cannot read back its own off-grid jogs at the SRAM pins (DRT-1010),
# so it can only be routed whole, as in its ECO.
$(TOP)/eco_final.stamp: FORCE | $(TOP)/eco.odb
	@$(STAMP) $@ $(TOP)/eco.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco_final.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  ROUTE_ITERATIONS=$(TOP_ECO_FINAL_ITERATIONS) HOLD=$(TOP_ECO_FINAL_HOLD_MARGIN)
$(TOP)/eco_final.odb: $(TOP)/eco_final.stamp
	$(top-env) VIEW_CORNER=slow THREADS=$(ROUTE_THREADS) START_ODB=$(TOP)/eco.odb SDC=constraints/tmrx_scan_shift.sdc \
	  ROUTE_ITERATIONS=$(TOP_ECO_FINAL_ITERATIONS) ECO_FINAL_HOLD_MARGIN=$(TOP_ECO_FINAL_HOLD_MARGIN) OUT_ODB=$@ \
	  $(OPENROAD) -log $(TOP)/eco_final.log $(FLOW_DIR)/eco_final.tcl

# wideband setup repaired once more on the last route's wires, and the
# level routed whole again (flow/eco_setup.tcl)
TOP_ECO_SETUP_FINAL_MARGIN := 0.10
$(TOP)/eco_setup.stamp: FORCE | $(TOP)/eco_final.odb
	@$(STAMP) $@ $(TOP)/eco_final.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/eco_setup.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  ROUTE_ITERATIONS=$(TOP_ECO_FINAL_ITERATIONS) SETUP=$(TOP_ECO_SETUP_FINAL_MARGIN)
$(TOP)/eco_setup.odb: $(TOP)/eco_setup.stamp
	$(top-env) VIEW_CORNER=slow THREADS=$(ROUTE_THREADS) START_ODB=$(TOP)/eco_final.odb SDC=constraints/tmrx_wideband.sdc \
	  ROUTE_ITERATIONS=$(TOP_ECO_FINAL_ITERATIONS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_FINAL_MARGIN) OUT_ODB=$@ \
	  $(OPENROAD) -log $(TOP)/eco_setup.log $(FLOW_DIR)/eco_setup.tcl

$(TOP)/final.stamp: FORCE | $(TOP)/eco_setup.odb
	@$(STAMP) $@ $(TOP)/eco_setup.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(top-env) CORNERS="slow fast" START_ODB=$(TOP)/eco_setup.odb SDC=constraints/tmrx_wideband.sdc \
	  $(OPENROAD) -log $(TOP)/fill.log $(FLOW_DIR)/fill.tcl

$(TOP)/gds.stamp: FORCE | $(TOP)/final.odb $(CHANNEL)/final.gds
	@$(STAMP) $@ $(TOP)/final.def $(CHANNEL)/final.gds $(FLOW_DIR)/stream.py
$(TOP)/final.gds: $(TOP)/gds.stamp
	klayout -b -r $(FLOW_DIR)/stream.py -rd design=tmrx -rd in_def=$(TOP)/final.def -rd out=$@ \
	  -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CHANNEL_LEF)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS) $(CHANNEL)/final.gds" \
	  >$(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }

# the same views of the top as of the channel, one session for each corner
$(TOP)/abstract.stamp: FORCE | $(TOP)/final.odb
	@$(STAMP) $@ $(TOP)/final.odb $(CHANNEL_LIB) $(CHANNEL_LIB_FAST) $(CHANNEL)/tmrx_channel_typical.lib \
	  $(FLOW_DIR)/open.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC)
$(TOP_LIB) $(TOP_LEF) $(TOP_LIB_TYP) $(TOP_LIB_FAST) &: $(TOP)/abstract.stamp
	for corner in typical fast slow; do \
	  case $$corner in \
	    typical) libs="$(LIB_TYP) $(SRAM_TYP) $(CHANNEL)/tmrx_channel_typical.lib" ;; \
	    fast)    libs="$(LIB_FAST) $(SRAM_FAST) $(CHANNEL_LIB_FAST)" ;; \
	    slow)    libs="$(LIB_SLOW) $(SRAM_SLOW) $(CHANNEL_LIB)" ;; \
	  esac; \
	  $(top-env) START_ODB=$(TOP)/final.odb SDC=constraints/tmrx_wideband.sdc \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	    $(OPENROAD) -log $(TOP)/abstract_$$corner.log $(FLOW_DIR)/abstract.tcl; \
	done

# ----------------------------------------------------------------------------
# checks of the placed levels against the floorplan, scan and constraints
# ----------------------------------------------------------------------------
.PHONY: check-channel check-top images images-routed
images: $(CHANNEL)/placed.odb $(TOP)/placed.odb
	$(channel-env) START_ODB=$(CHANNEL)/placed.odb IMAGE=placed $(OPENROAD) $(FLOW_DIR)/image.tcl
	$(top-env) START_ODB=$(TOP)/placed.odb IMAGE=placed $(OPENROAD) $(FLOW_DIR)/image.tcl

images-routed: $(CHANNEL)/final.odb $(TOP)/final.odb
	$(channel-env) START_ODB=$(CHANNEL)/final.odb IMAGE=routed $(OPENROAD) $(FLOW_DIR)/image.tcl
	$(top-env) START_ODB=$(TOP)/final.odb IMAGE=routed $(OPENROAD) $(FLOW_DIR)/image.tcl

check: check-channel check-top

check-channel: $(CHANNEL)/placed.odb
	$(channel-env) ODB=$< $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

check-top: $(TOP)/placed.odb
	$(top-env) ODB=$< $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# ----------------------------------------------------------------------------
# early sign-off of both levels on their placed databases, and CI
# ----------------------------------------------------------------------------
.PHONY: early early-channel early-top ci
early: early-channel early-top

early-channel: $(CHANNEL)/placed.odb
	signoff run signoff/tmrx_channel.toml -D dir=$(CHANNEL) --early $< --out $(BUILD)/signoff-early-channel

early-top: $(TOP)/placed.odb
	signoff run signoff/tmrx.toml -D top=$(TOP) -D channel=$(CHANNEL) --early $< --out $(BUILD)/signoff-early-top

# CI places both levels on the placed channel's views, in a folder of its own
CI_BUILD     := $(BUILD)/ci
SIGNOFF_JOBS ?= 8
ci:
	$(MAKE) BUILD=$(CI_BUILD) CHANNEL_VIEW_STAGE=placed check early
	signoff run signoff/tmrx_channel.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-channel
	signoff run signoff/tmrx.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-top
	$(MAKE) switch-test four-state antenna-strict-test reset-crossings reset-crossings-test reset-race

# ----------------------------------------------------------------------------
# the project's own tests on RTL, and the whole sign-off
# ----------------------------------------------------------------------------
.PHONY: switch-test four-state scan-shift signoff reset-race
switch-test:
	$(MAKE) -C tests/clock_switch rtl OUT=$(abspath $(BUILD))/clock_switch

# the status snapshot, the buffer ownership and the frame memory against a
# core reset near the last clk_core edge, in Icarus with delays
reset-race:
	$(MAKE) -C tests/reset_race OUT=$(abspath $(BUILD))/reset_race

four-state:
	$(MAKE) -C tests/four_state rtl OUT=$(abspath $(BUILD))/four_state

# the same two on the final netlists of both levels
.PHONY: switch-test-netlist four-state-netlist switch-test-sdf
switch-test-netlist four-state-netlist switch-test-sdf: TOP_NETLIST     ?= $(abspath $(TOP))/final.v
switch-test-netlist four-state-netlist switch-test-sdf: CHANNEL_NETLIST ?= $(abspath $(CHANNEL))/final.v
switch-test-netlist:
	$(MAKE) -C tests/clock_switch netlist NETLIST=$(TOP_NETLIST) CHANNEL=$(CHANNEL_NETLIST) \
	  OUT=$(abspath $(BUILD))/clock_switch

four-state-netlist:
	$(MAKE) -C tests/four_state netlist NETLIST=$(TOP_NETLIST) CHANNEL=$(CHANNEL_NETLIST) \
	  OUT=$(abspath $(BUILD))/four_state

# The clock switch test on the top's slow-corner SDF with the channel at zero
# delay, for information. It never fails on the 3.7 ns bound. A development
# run on a database without extraction sets TOP_SPEF= ESTIMATE_PARASITICS=1.
switch-test-sdf: TOP_ODB             ?= $(abspath $(TOP))/final.odb
switch-test-sdf: TOP_SPEF            ?= $(abspath $(TOP))/final.spef
switch-test-sdf: CHANNEL_SLOW_LIB    ?= $(abspath $(CHANNEL_LIB))
switch-test-sdf: ESTIMATE_PARASITICS ?= 0
switch-test-sdf:
	$(MAKE) -C tests/clock_switch sdf NETLIST=$(TOP_NETLIST) CHANNEL=$(CHANNEL_NETLIST) \
	  ODB=$(TOP_ODB) SPEF=$(TOP_SPEF) ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) \
	  LIBS="$(LIB_SLOW) $(SRAM_SLOW) $(CHANNEL_SLOW_LIB)" OUT=$(abspath $(BUILD))/clock_switch

# flat timing of both levels' final netlists, two sessions at a time
.PHONY: flat-timing
flat-timing:
	$(MAKE) -f $(FLOW_DIR)/flat_timing.mk -j 2 BUILD=$(BUILD)

# The flat timing verdict on constraints that leave no setup or hold slack
# (tests/cases/flat_timing), which it must fail on both
.PHONY: flat-timing-test
flat-timing-test:
	if $(MAKE) -f $(FLOW_DIR)/flat_timing.mk BUILD=$(BUILD) OUT=$(BUILD)/flat_timing_test MODES=wideband CORNERS=fast \
	  SDC_DIR=tests/cases/flat_timing; then echo "flat-timing-test: the verdict passed without slack"; exit 1; fi
	grep -q 'missed: wideband fast: setup slack -' $(BUILD)/flat_timing_test/summary.txt \
	  && grep -q 'missed: wideband fast: hold slack -' $(BUILD)/flat_timing_test/summary.txt \
	  || { echo "flat-timing-test: the verdict failed without both slack misses"; exit 1; }
	@echo "flat-timing-test: the verdict failed on setup and hold slack"

# Each clk_core sink of the routed channel with its arrival at slow on the
# scaled wires and the clock cells above it, latest last, and a summary by
# clock gate (flow/clock_sinks.tcl). A report, not a check.
.PHONY: clock-sinks
clock-sinks:
	$(channel-env) START_ODB=$(CHANNEL)/final.odb SPEF=$(CHANNEL)/final_slow.spef \
	  SDC=constraints/tmrx_channel_wideband.sdc CLOCK=clk_core OUT=$(CHANNEL)/reports/final_clock_sinks.txt \
	  $(OPENROAD) $(FLOW_DIR)/clock_sinks.tcl >$(CHANNEL)/clock_sinks.log 2>&1 || { tail $(CHANNEL)/clock_sinks.log; exit 1; }
	grep -v '^\[' $(CHANNEL)/clock_sinks.log | sed -n '/^latest/,$$p' | head -12

# From the fall of rst_core_n at the port: the latest arrival at the flop
# through which the host side sees the core reset against the earliest at
# the snapshot's held register through a status register's clear, on both
# levels, and in the channel the latest arrival at the buffer ownership's
# load and at the SRAMs' port A enables through their gate against the
# earliest through the frame writer's registers; routed layouts at slow and
# fast (flow/reset_order.tcl). A report, not a check.
.PHONY: reset-order
reset-order:
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LIB_SLOW) $(SRAM_SLOW)"; else libs="$(LIB_FAST) $(SRAM_FAST)"; fi; \
	  $(channel-env) VIEW_LIBS="$$libs" START_ODB=$(CHANNEL)/final.odb SPEF=$(CHANNEL)/final_$$corner.spef \
	    OUT=$(CHANNEL)/reports/final_reset_order_$$corner.txt \
	    $(OPENROAD) $(FLOW_DIR)/reset_order.tcl >$(CHANNEL)/reset_order_$$corner.log 2>&1 \
	    || { tail $(CHANNEL)/reset_order_$$corner.log; exit 1; }; \
	  if [ $$corner = slow ]; then libs="$$libs $(CHANNEL_LIB)"; else libs="$$libs $(CHANNEL_LIB_FAST)"; fi; \
	  $(top-env) VIEW_LIBS="$$libs" START_ODB=$(TOP)/final.odb SPEF=$(TOP)/final_$$corner.spef \
	    OUT=$(TOP)/reports/final_reset_order_$$corner.txt \
	    $(OPENROAD) $(FLOW_DIR)/reset_order.tcl >$(TOP)/reset_order_$$corner.log 2>&1 \
	    || { tail $(TOP)/reset_order_$$corner.log; exit 1; }; \
	  echo "$$corner:"; grep -hv '^\[' $(CHANNEL)/reset_order_$$corner.log $(TOP)/reset_order_$$corner.log \
	    | grep -E '^(snapshot|ownership|memory)'; \
	done

# every chain flushed on the final netlists of both levels
scan-shift:
	$(MAKE) -C tests/scan_shift netlist NETLIST=$(abspath $(TOP))/final.v CHANNEL=$(abspath $(CHANNEL))/final.v \
	  OUT=$(abspath $(BUILD))/scan_shift

# Registers whose load or data a register decides that a reset clears
# between their edges while it leaves them alone (flow/reset_crossings.py),
# on the RTL of both levels; a load that the reset turns off is listed as
# gated. In the channel the handover reset clears the core halves of the
# apply and of the buffer ownership as it falls. A host reset also returns
# CONTROL.ENABLE to 0, so the channel reset follows within three clk_core
# edges and clears every register that they load, and the frames in both
# buffers are discarded. Those loads are waived by name, and so are two
# registers whose value from such an edge is never used as a mix:
# select_taken takes one bit, only while the mux control is settled, and a
# host reset leaves CLOCK.SELECT at its old value or 0, both of them
# selects, of which 0 is taken at the next settled edge; read_select chooses
# the SRAM of the word read one clk_host cycle before, and the host reset
# clears in_flight, so no word is taken before a new read loads it again.
.PHONY: reset-crossings reset-crossings-test
RESET_CROSSINGS := python3 $(FLOW_DIR)/reset_crossings.py --cells $(LIB_SLOW) --macro-lib $(SRAM_SLOW) \
  --blackbox $(SRAM) --static scan_mode,scan_en --domain clk_host:rst_host_n
CHANNEL_RESET_WAIVER := cleared by the channel reset within three clk_core edges of a host reset
SELECT_WAIVER := one bit taken while settled; CLOCK.SELECT is a select before and after a host reset
READ_SELECT_WAIVER := used only for the word read one cycle before; the host reset clears in_flight
reset-crossings:
	status=0; \
	$(RESET_CROSSINGS) --design design.json --blackbox tmrx_channel --domain clk_wb,clk_nb:rst_core_n \
	  --domain clk_scan --waive 'u_clock_switch.select_taken:$(SELECT_WAIVER)' \
	  --out $(BUILD)/reset_crossings/tmrx || status=1; \
	$(RESET_CROSSINGS) --design designs/tmrx_channel.json --domain clk_core:rst_core_n \
	  --waive 'u_apply.config_core:$(CHANNEL_RESET_WAIVER)' --waive 'u_dsp.restart:$(CHANNEL_RESET_WAIVER)' \
	  --waive 'u_writer.*:$(CHANNEL_RESET_WAIVER)' --waive 'u_memory.read_select:$(READ_SELECT_WAIVER)' \
	  --out $(BUILD)/reset_crossings/tmrx_channel || status=1; \
	exit $$status

reset-crossings-test: OUT = $(BUILD)/reset_crossings_test
reset-crossings-test:
	rm -rf $(OUT)
	if python3 $(FLOW_DIR)/reset_crossings.py --top reset_crossing_bad tests/cases/reset_crossing_bad.sv \
	  --domain clk_a:rst_a_n --domain clk_b:rst_b_n --out $(OUT)/bad; then \
	  echo "reset-crossings-test: the check passed reset_crossing_bad"; exit 1; fi
	grep -q '^VIOLATION data_a <- toggle_seen (enable), reset rst_b_n' $(OUT)/bad/reset_crossings.txt \
	  || { echo "reset-crossings-test: reset_crossing_bad failed without its violation"; exit 1; }
	python3 $(FLOW_DIR)/reset_crossings.py --top reset_crossing_good tests/cases/reset_crossing_good.sv \
	  --domain clk_a:rst_a_n --domain clk_b:rst_b_n --out $(OUT)/good \
	  || { echo "reset-crossings-test: the check failed reset_crossing_good"; exit 1; }
	if python3 $(FLOW_DIR)/reset_crossings.py --top reset_domain_bad tests/cases/reset_domain_bad.sv \
	  --domain clk:rst_a_n --out $(OUT)/domain_bad; then \
	  echo "reset-crossings-test: the check passed reset_domain_bad"; exit 1; fi
	grep -q '^VIOLATION held <- status_b (data), reset rst_b_n' $(OUT)/domain_bad/reset_crossings.txt \
	  || { echo "reset-crossings-test: reset_domain_bad failed without its violation"; exit 1; }
	python3 $(FLOW_DIR)/reset_crossings.py --top reset_domain_good tests/cases/reset_domain_good.sv \
	  --domain clk:rst_a_n --out $(OUT)/domain_good \
	  || { echo "reset-crossings-test: the check failed reset_domain_good"; exit 1; }
	grep -q '^GATED held <- status_b (data), reset rst_b_n' $(OUT)/domain_good/reset_crossings.txt \
	  || { echo "reset-crossings-test: reset_domain_good passed without its gated load"; exit 1; }
	@echo "reset-crossings-test: reset_crossing_bad and reset_domain_bad failed on their loads, and" \
	  "reset_crossing_good and reset_domain_good passed"

# Channel utilization, the plain routing channels between the top's
# partitions and both levels' IR drops summed, each with the specification's
# bound in percent or um. Every check runs, and any miss fails the target.
.PHONY: layout-targets
layout-targets: OUT                 = $(BUILD)/layout_targets
layout-targets: CHANNEL_ODB         = $(CHANNEL)/final.odb
layout-targets: TOP_ODB             = $(TOP)/final.odb
layout-targets: SIGNOFF_OUT         = $(BUILD)/signoff
layout-targets: UTILIZATION_MIN     = 50
layout-targets: UTILIZATION_MAX     = 54
layout-targets: ROUTING_CHANNEL_MAX = 40
layout-targets: IR_DROP_MAX         = 3
layout-targets:
	mkdir -p $(OUT)
	rm -f $(OUT)/*.rows $(OUT)/summary.txt
	status=0; \
	ODB=$(CHANNEL_ODB) OUT=$(OUT) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	  $(OPENROAD) $(FLOW_DIR)/channel_utilization.tcl >$(OUT)/utilization.log 2>&1 || status=1; \
	ODB=$(TOP_ODB) OUT=$(OUT) ROUTING_CHANNEL_MAX=$(ROUTING_CHANNEL_MAX) \
	  $(OPENROAD) $(FLOW_DIR)/routing_channels.tcl >$(OUT)/routing_channels.log 2>&1 || status=1; \
	python3 $(FLOW_DIR)/ir_sum.py --out $(OUT) --max $(IR_DROP_MAX) \
	  $(SIGNOFF_OUT)/tmrx_channel $(SIGNOFF_OUT)/tmrx >$(OUT)/ir_sum.log 2>&1 || status=1; \
	for check in utilization routing_channels ir_sum; do \
	  test -s $(OUT)/$$check.rows || { status=1; \
	    printf '%s\t-\t-\tFAIL\tno result, see %s\n' $$check $(OUT)/$$check.log >$(OUT)/$$check.rows; }; \
	done; \
	cat $(OUT)/utilization.rows $(OUT)/routing_channels.rows $(OUT)/ir_sum.rows \
	  | awk -F'\t' 'BEGIN {printf "%-44s %-11s %-15s %-6s %s\n", "target", "figure", "bound", "result", "basis"} \
	                {printf "%-44s %-11s %-15s %-6s %s\n", $$1, $$2, $$3, $$4, $$5}' >$(OUT)/summary.txt; \
	cat $(OUT)/summary.txt; \
	cat $(OUT)/*.rows | awk -F'\t' '$$4 != "PASS" {missed = 1} END {exit missed}' || status=1; \
	exit $$status

# Antennas by process step on the top's GDS, channels included
# (flow/antenna_strict.py), and the same check on two small layouts of its
# own: one that it must fail and one that it must pass.
.PHONY: antenna-strict antenna-strict-test
antenna-strict: OUT = $(BUILD)/antenna_strict
antenna-strict:
	python3 $(FLOW_DIR)/antenna_strict.py --gds $(TOP)/final.gds --top tmrx --out $(OUT) --threads 8

antenna-strict-test: OUT = $(BUILD)/antenna_strict_test
antenna-strict-test:
	rm -rf $(OUT); mkdir -p $(OUT)
	klayout -b -r tests/cases/antenna_cases.py -rd cells=$(CELL_GDS) -rd out=$(abspath $(OUT)) >$(OUT)/cases.log 2>&1 \
	  || { cat $(OUT)/cases.log; exit 1; }
	if python3 $(FLOW_DIR)/antenna_strict.py --gds $(OUT)/antenna_bad.gds --top antenna_bad --out $(OUT)/bad --threads 2; then \
	  echo "antenna-strict-test: the check passed antenna_bad"; exit 1; fi
	grep -q 'Ant.b_Metal2' $(OUT)/bad/antenna_strict.rows \
	  || { echo "antenna-strict-test: antenna_bad failed without its Metal2 marker"; exit 1; }
	python3 $(FLOW_DIR)/antenna_strict.py --gds $(OUT)/antenna_good.gds --top antenna_good --out $(OUT)/good --threads 2 \
	  || { echo "antenna-strict-test: the check failed antenna_good"; exit 1; }
	@echo "antenna-strict-test: antenna_bad failed on Metal2 and antenna_good passed"

signoff: channel top
	signoff run signoff/tmrx_channel.toml -D dir=$(CHANNEL) --record --out $(BUILD)/signoff/tmrx_channel
	signoff run signoff/tmrx.toml -D top=$(TOP) -D channel=$(CHANNEL) --record --out $(BUILD)/signoff/tmrx
	$(MAKE) -k switch-test four-state switch-test-netlist four-state-netlist switch-test-sdf scan-shift layout-targets flat-timing \
	  flat-timing-test reset-crossings reset-crossings-test reset-race antenna-strict-test antenna-strict reset-order

FORCE:
