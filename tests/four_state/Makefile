# ============================================================================
# Makefile : four-state reset check on the RTL or a netlist of tmrx
# ============================================================================
# make -C tests/four_state rtl
# make -C tests/four_state netlist NETLIST=<tmrx netlist> CHANNEL=<channel netlist>

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT      ?= $(ROOT)/build/four_state

CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS   := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v \
            $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH    := $(ROOT)/tests/four_state/four_state_tb.v
RTL      ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

# zero delay, four-state: the cell models' specify blocks are left out
IVERILOG := iverilog -g2012 -gno-specify -DFUNCTIONAL -s four_state_tb

# Register outputs get 10 ps on a copy of the kit's cell models in the run
# folder. At zero delay a flop on a deeper branch of a clock tree otherwise
# takes the new value of a flop on a shallower one in the same time step.
NETLIST_MODELS := $(OUT)/netlist/sg13g2_stdcell.v $(filter-out $(CELLS)/sg13g2_stdcell.v,$(MODELS))

.PHONY: rtl netlist run

rtl:
	mkdir -p $(OUT)/rtl
	$(IVERILOG) -o $(OUT)/rtl/tb.vvp $(MODELS) $(RTL) $(BENCH) 2>&1 \
	  | { grep -v 'sorry: ifnone' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/rtl

netlist:
	test -n "$(NETLIST)"
	mkdir -p $(OUT)/netlist
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' $(CELLS)/sg13g2_stdcell.v > $(OUT)/netlist/sg13g2_stdcell.v
	grep -q 'buf #(0.01) (Q, ' $(OUT)/netlist/sg13g2_stdcell.v
	$(IVERILOG) -o $(OUT)/netlist/tb.vvp $(NETLIST_MODELS) $(NETLIST) $(CHANNEL) $(BENCH) 2>&1 \
	  | { grep -v 'sorry: ifnone' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/netlist

# the last line must report every check passed
run:
	timeout 600 vvp -n $(DIR)/tb.vvp > $(DIR)/four_state.log 2>&1 || true
	grep -E 'FOUR-STATE FAIL|passed,' $(DIR)/four_state.log | tail -n 20
	tail -n 2 $(DIR)/four_state.log | grep -qE '^[1-9][0-9]* passed, 0 failed$$'
