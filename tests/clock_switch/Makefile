# ============================================================================
# Makefile : clock switch test on the RTL or a netlist of tmrx
# ============================================================================
# make -C tests/clock_switch rtl
# make -C tests/clock_switch netlist NETLIST=<tmrx netlist> CHANNEL=<channel netlist or RTL>
# make -C tests/clock_switch sdf NETLIST=<tmrx netlist> CHANNEL=<channel netlist> ODB=<tmrx database>
#   SPEF=<tmrx parasitics> LIBS="<slow cell, SRAM and channel Liberty>"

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

# Register outputs get 10 ps on a copy of the kit's cell models in the run
# folder. At zero delay a flop on a deeper branch of a clock tree otherwise
# takes the new value of a flop on a shallower one in the same time step.
# Clock buffers, gates and muxes keep zero delay.
NETLIST_MODELS := $(OUT)/netlist/sg13g2_stdcell.v $(filter-out $(CELLS)/sg13g2_stdcell.v,$(MODELS))

# In a flattened netlist the registers keep their RTL names as escaped
# identifiers. Synthesis may instead name the select register's output
# after the top's wire (clock_select_taken).
SELECT_PROBE  = $(if $(shell grep -ls 'u_clock_switch\.select_taken ' $(NETLIST)),'dut.\u_clock_switch.select_taken ',dut.clock_select_taken)
NETLIST_PROBE = -DSELECT_TAKEN=$(SELECT_PROBE) \
                -DENABLE_WB='dut.\u_clock_switch.enable_wb ' \
                -DENABLE_NB='dut.\u_clock_switch.enable_nb '

.PHONY: rtl netlist

rtl:
	mkdir -p $(OUT)/rtl
	$(IVERILOG) -o $(OUT)/rtl/tb.vvp $(MODELS) $(EXTRA) $(RTL) $(BENCH) 2>&1 \
	  | { grep -v 'sorry: ifnone' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/rtl

netlist:
	test -n "$(NETLIST)"
	mkdir -p $(OUT)/netlist
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' $(CELLS)/sg13g2_stdcell.v > $(OUT)/netlist/sg13g2_stdcell.v
	grep -q 'buf #(0.01) (Q, ' $(OUT)/netlist/sg13g2_stdcell.v
	$(IVERILOG) $(NETLIST_PROBE) -o $(OUT)/netlist/tb.vvp $(NETLIST_MODELS) $(EXTRA) \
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

# ============================================================================
# Slow-corner SDF run, for information
# ============================================================================
ODB                 ?=
SPEF                ?=
LIBS                ?=
ESTIMATE_PARASITICS ?= 0
SDF_SEEDS           ?= 1
SDF_TIMEOUT         ?= 2400
SDF_THREADS         ?= 2

# Annotation errors allowed. "Cannot find <first part of a flattened name>"
# is expected and not counted, because Icarus then finds the whole name or
# reports "Unable to find", which counts. An SDF file that cannot be opened
# is only a warning in Icarus and counts as well. FIGURE lines are left out,
# because host_reset_errors is one of them.
SDF_ERRORS_MAX      ?= 0

SDF_DIR := $(OUT)/sdf

# Delays at 1 ps, from a copy of the cell models, so that a rise and fall
# difference of a few ps survives the models' 10 ps precision.
SDF_MODELS := $(SDF_DIR)/sg13g2_stdcell.v $(filter-out $(CELLS)/sg13g2_stdcell.v,$(MODELS))

.PHONY: sdf sdf-run
sdf:
	test -n "$(NETLIST)" && test -n "$(CHANNEL)" && test -n "$(ODB)" && test -n "$(LIBS)"
	ls $(NETLIST) $(CHANNEL) $(ODB) $(SPEF) $(LIBS) >/dev/null
	mkdir -p $(SDF_DIR)
	rm -f $(SDF_DIR)/tmrx_slow.sdf*
	cd $(ROOT) && THREADS=$(SDF_THREADS) ODB=$(ODB) SPEF=$(SPEF) LIBS="$(LIBS)" SDF=$(SDF_DIR)/tmrx_slow.sdf \
	  ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) PORTS_SDC=$(ROOT)/constraints/tmrx_ports.sdc \
	  timeout 900 openroad -no_init -no_splash -exit $(ROOT)/tests/clock_switch/write_sdf.tcl \
	  > $(SDF_DIR)/write_sdf.log 2>&1
	grep -E '^(parasitics|cells)' $(SDF_DIR)/write_sdf.log
	test -s $(SDF_DIR)/tmrx_slow.sdf
	sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' $(CELLS)/sg13g2_stdcell.v > $(SDF_DIR)/sg13g2_stdcell.v
	grep -q '^`timescale 1ns/1ps' $(SDF_DIR)/sg13g2_stdcell.v
	$(IVERILOG) -gspecify -Tmax $(NETLIST_PROBE) -DSDF='"$(SDF_DIR)/tmrx_slow.sdf"' \
	  -o $(SDF_DIR)/tb.vvp $(SDF_MODELS) $(NETLIST) $(CHANNEL) $(BENCH) 2>&1 \
	  | { grep -vE 'sorry: ifnone|Timing checks are not supported' || true; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) sdf-run

# Short phases are counted, never failed. A seed fails when it does not
# finish, any other check fails, the delays are not in or the annotation
# reports more errors than allowed.
sdf-run:
	@status=0; \
	for seed in $(SDF_SEEDS); do \
	  log=$(SDF_DIR)/seed_$$seed.log; \
	  timeout $(SDF_TIMEOUT) vvp -n $(SDF_DIR)/tb.vvp +seed=$$seed > $$log 2>&1 || true; \
	  errors=$$(grep -iE 'error|unable to' $$log | grep -v '^FIGURE ' | grep -vcE 'SDF ERROR.*Cannot find [^ ]+ in scope' || true); \
	  expected=$$(grep -cE 'SDF ERROR.*Cannot find [^ ]+ in scope' $$log || true); \
	  warnings=$$(grep -c 'SDF WARNING' $$log || true); \
	  echo "seed $$seed: SDF errors $$errors (allowed $(SDF_ERRORS_MAX)), name lookups retried $$expected, warnings $$warnings"; \
	  { grep -E '^FIGURE|passed,' $$log || true; } | sed "s/^/seed $$seed: /"; \
	  test $$errors -le $(SDF_ERRORS_MAX) || status=1; \
	  grep -qE '^FIGURE clk_wb_pin_to_clk_core_ns [0-9.]*[1-9]' $$log || { echo "seed $$seed: no delay reached clk_core"; status=1; }; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1 \
	    | grep -qE '^[1-9][0-9]* passed, 0 failed$$' || status=1; \
	done; \
	cat $(SDF_DIR)/tmrx_slow.sdf.source; \
	if [ $$status -ne 0 ]; then echo "clock switch SDF run FAILED"; exit 1; fi; \
	echo "clock switch SDF run completed"
