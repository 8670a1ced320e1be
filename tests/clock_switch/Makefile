# ============================================================================
# Makefile : clock switch test on the RTL or a netlist of tmrx
# ============================================================================
# make -C tests/clock_switch rtl
# make -C tests/clock_switch netlist NETLIST=<tmrx netlist> CHANNEL=<channel netlist or RTL>

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT      ?= $(ROOT)/build/clock_switch
SEEDS    ?= 1 2 3
EXTRA    ?=

CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS   := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH    := $(ROOT)/tests/clock_switch/tb_clock_switch.sv
RTL      ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

# zero delay: the cell models' specify blocks are left out
IVERILOG := iverilog -g2012 -DFUNCTIONAL -s tb_clock_switch

# In a flattened netlist the register keeps its RTL name as an escaped
# identifier.
NETLIST_PROBE := 'dut.\u_clock_switch.select_taken '

.PHONY: rtl netlist

rtl:
	mkdir -p $(OUT)/rtl
	$(IVERILOG) -o $(OUT)/rtl/tb.vvp $(MODELS) $(EXTRA) $(RTL) $(BENCH) 2>&1 \
	  | { grep -v 'sorry: ifnone' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/rtl

netlist:
	test -n "$(NETLIST)"
	mkdir -p $(OUT)/netlist
	$(IVERILOG) -DSELECT_TAKEN=$(NETLIST_PROBE) -o $(OUT)/netlist/tb.vvp $(MODELS) $(EXTRA) \
	  $(NETLIST) $(CHANNEL) $(BENCH) 2>&1 | { grep -v 'sorry: ifnone' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/netlist

# every seed must end with its items all passed
.PHONY: run
run:
	@status=0; \
	for seed in $(SEEDS); do \
	  timeout 600 vvp -n $(DIR)/tb.vvp +seed=$$seed > $(DIR)/seed_$$seed.log 2>&1 || true; \
	  grep -E '^FIGURE|passed,' $(DIR)/seed_$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(DIR)/seed_$$seed.log | tail -n 1 \
	    | grep -qE '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock switch test FAILED"; exit 1; fi; \
	echo "clock switch test passed"
