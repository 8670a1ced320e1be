# ============================================================================
# flat_timing.mk : flat timing of both levels by mode and corner
# ============================================================================
# make -f flow/flat_timing.mk [OUT=...] [TOP_NETLIST=...] [NO_TOP_SPEF=1]

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD           ?= build
OUT             ?= $(BUILD)/flat_timing
TOP_NETLIST     ?= $(BUILD)/tmrx/final.v
TOP_SPEF        ?= $(BUILD)/tmrx/final.spef
CHANNEL_NETLIST ?= $(BUILD)/tmrx_channel/final.v
CHANNEL_SPEF    ?= $(BUILD)/tmrx_channel/final.spef

# A development run on a top without extraction sets NO_TOP_SPEF=1.
NO_TOP_SPEF     ?= 0

# the test of the verdict reads constraints without slack from its own folder
SDC_DIR         ?= constraints

MODES           ?= wideband narrowband scan_shift
CORNERS         ?= slow fast
RUN_THREADS     ?= 1
RUN_TIMEOUT     ?= 3600

# clk_core bounds of the specification, in ns, at BOUND_CORNER in
# BOUND_MODES: insertion from the source pin, skew over every sink, and
# the west-port registers' mean within WINDOW_NS of the insertion target
INSERTION_MAX_NS ?= 5.1
SKEW_MAX_NS      ?= 0.7
TARGET_NS        ?= 4.5
WINDOW_NS        ?= 0.2
BOUND_CORNER     ?= slow
BOUND_MODES      ?= wideband narrowband

PDK        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM       := RM_IHPSG13_2P_256x32_c2_bm_bist
LIBS_slow    := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PDK)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
LIBS_typical := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PDK)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
LIBS_fast    := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(PDK)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

STA  := sta -no_init -no_splash -exit
RUNS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
corner-of = $(lastword $(subst _, ,$(1)))

export INSERTION_MAX_NS SKEW_MAX_NS TARGET_NS WINDOW_NS BOUND_CORNER BOUND_MODES \
  TOP_NETLIST TOP_SPEF CHANNEL_NETLIST CHANNEL_SPEF NO_TOP_SPEF OUT SDC_DIR

.PHONY: all inputs $(RUNS)

all: $(RUNS)
	tclsh flow/flat_timing_summary.tcl $(OUT) "$(MODES)" "$(CORNERS)" $(NO_TOP_SPEF)

inputs:
	@status=0; \
	for file in $(TOP_NETLIST) $(CHANNEL_NETLIST) $(CHANNEL_SPEF) $(if $(filter 1,$(NO_TOP_SPEF)),,$(TOP_SPEF)); do \
	  test -f $$file || { echo "missing input $$file"; status=1; }; \
	done; \
	exit $$status
	mkdir -p $(OUT)
	rm -f $(OUT)/*.row $(OUT)/*.rpt $(OUT)/*.log $(OUT)/summary.txt

# A run that stops leaves no row, and the summary then fails. Its log's
# last lines are shown.
$(RUNS): inputs
	THREADS=$(RUN_THREADS) MODE=$(patsubst %_$(call corner-of,$@),%,$@) CORNER=$(call corner-of,$@) \
	  LIBS="$(LIBS_$(call corner-of,$@))" \
	  timeout $(RUN_TIMEOUT) $(STA) flow/flat_timing.tcl > $(OUT)/$@.log 2>&1 \
	  || { echo "$@: run failed"; tail -n 5 $(OUT)/$@.log; }
