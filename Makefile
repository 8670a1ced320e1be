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

# RTL of each level as its design file lists it
rtl-of      = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
CHANNEL_RTL ?= $(call rtl-of,designs/tmrx_channel.json)
TOP_RTL     ?= $(if $(wildcard design.json),$(call rtl-of,design.json),$(sort $(wildcard rtl/*.sv)))
CHANNEL    := $(BUILD)/tmrx_channel
TOP        := $(BUILD)/tmrx

# the hardened channel as the top sees it
CHANNEL_LEF := $(CHANNEL)/tmrx_channel.lef
CHANNEL_LIB := $(CHANNEL)/tmrx_channel_slow.lib

QT_QPA_PLATFORM := offscreen
export QT_QPA_PLATFORM PLACE_DENSITY REPAIR_TIMING THREADS FLOW_DIR TECH_LEF CELL_LEF LIB_SLOW FLOW_HOME

YOSYS      := yosys -q
OPENROAD   := openroad -no_init -no_splash -exit
STAMP      := $(FLOW_DIR)/stamp.sh

# settings of each level
channel-env = LEVEL=tmrx_channel LEVEL_DIR=$(CHANNEL) HARDENED= \
  MACRO_LEF="$(SRAM_LEF)" MACRO_LIB_SLOW="$(SRAM_SLOW)" PERIOD_PS=7407 CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) ADDER_MAP=$(ADDER_MAP) \
  MODES="wideband narrowband scan_shift"
top-env     = LEVEL=tmrx LEVEL_DIR=$(TOP) HARDENED=tmrx_channel \
  MACRO_LEF="$(SRAM_LEF) $(CHANNEL_LEF)" MACRO_LIB_SLOW="$(SRAM_SLOW) $(CHANNEL_LIB)" \
  PERIOD_PS=7407 CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) ADDER_MAP=$(ADDER_MAP) MODES="wideband narrowband scan_shift"

CHANNEL_SDC := $(wildcard constraints/tmrx_channel_*.sdc)
TOP_SDC     := $(filter-out $(CHANNEL_SDC),$(wildcard constraints/tmrx_*.sdc))

.PHONY: all channel top check images channel-synth channel-floorplan channel-scan channel-pdn channel-place \
        channel-abstract top-synth top-floorplan top-scan top-pdn top-place check early clean FORCE
all: channel top
channel: channel-abstract
top: top-place

# ----------------------------------------------------------------------------
# channel
# ----------------------------------------------------------------------------
channel-synth:     $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-scan:      $(CHANNEL)/scan.odb
channel-pdn:       $(CHANNEL)/pdn.odb
channel-place:     $(CHANNEL)/placed.odb
channel-abstract:  $(CHANNEL_LIB)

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
	@$(STAMP) $@ $(CHANNEL)/pdn.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/timing.tcl $(CHANNEL_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_TIMING=$(REPAIR_TIMING)
$(CHANNEL)/placed.odb: $(CHANNEL)/place.stamp
	$(channel-env) START_ODB=$(CHANNEL)/pdn.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  $(OPENROAD) -log $(CHANNEL)/place.log $(FLOW_DIR)/place.tcl

$(CHANNEL)/abstract.stamp: FORCE | $(CHANNEL)/placed.odb
	@$(STAMP) $@ $(CHANNEL)/placed.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/abstract.tcl $(CHANNEL_SDC)
$(CHANNEL_LIB) $(CHANNEL_LEF) &: $(CHANNEL)/abstract.stamp
	$(channel-env) START_ODB=$(CHANNEL)/placed.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  VIEW_CORNER=typical VIEW_LIBS="$(LIB_TYP) $(SRAM_TYP)" \
	  $(OPENROAD) -log $(CHANNEL)/abstract_typical.log $(FLOW_DIR)/abstract.tcl
	$(channel-env) START_ODB=$(CHANNEL)/placed.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  VIEW_CORNER=fast VIEW_LIBS="$(LIB_FAST) $(SRAM_FAST)" \
	  $(OPENROAD) -log $(CHANNEL)/abstract_fast.log $(FLOW_DIR)/abstract.tcl
	$(channel-env) START_ODB=$(CHANNEL)/placed.odb SDC=constraints/tmrx_channel_wideband.sdc \
	  VIEW_CORNER=slow VIEW_LIBS="$(LIB_SLOW) $(SRAM_SLOW)" \
	  $(OPENROAD) -log $(CHANNEL)/abstract_slow.log $(FLOW_DIR)/abstract.tcl

# ----------------------------------------------------------------------------
# top
# ----------------------------------------------------------------------------
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/placed.odb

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
	@$(STAMP) $@ $(TOP)/pdn.odb $(FLOW_DIR)/open.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/timing.tcl $(TOP_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_TIMING=$(REPAIR_TIMING)
$(TOP)/placed.odb: $(TOP)/place.stamp
	$(top-env) START_ODB=$(TOP)/pdn.odb SDC=constraints/tmrx_wideband.sdc \
	  $(OPENROAD) -log $(TOP)/place.log $(FLOW_DIR)/place.tcl

# ----------------------------------------------------------------------------
# checks of the placed levels against the floorplan, scan and constraints
# ----------------------------------------------------------------------------
.PHONY: check-channel check-top images
images: $(CHANNEL)/placed.odb $(TOP)/placed.odb
	$(channel-env) START_ODB=$(CHANNEL)/placed.odb $(OPENROAD) $(FLOW_DIR)/image.tcl
	$(top-env) START_ODB=$(TOP)/placed.odb $(OPENROAD) $(FLOW_DIR)/image.tcl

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
	signoff run signoff/tmrx_channel.toml --early $< --out $(BUILD)/signoff-early-channel

early-top: $(TOP)/placed.odb
	signoff run signoff/tmrx.toml --early $< --out $(BUILD)/signoff-early-top

ci: check early
	signoff run signoff/tmrx.toml --only lock,design,bench --out $(BUILD)/signoff-ci-top

FORCE:
