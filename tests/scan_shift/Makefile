# ============================================================================
# Makefile : scan shift flush of every chain on tmrx netlists
# ============================================================================
# make -C tests/scan_shift netlist NETLIST=<tmrx netlist> CHANNEL=<channel netlist>
#   TOP_CHAINS and CHANNEL_CHAINS default to the scan chain reports of the
#   builds that hold the two netlists.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT            ?= $(ROOT)/build/scan_shift
NETLIST        ?= $(ROOT)/build/tmrx/final.v
CHANNEL        ?= $(ROOT)/build/tmrx_channel/final.v
TOP_CHAINS     ?= $(dir $(NETLIST))reports/scan_chains.txt
CHANNEL_CHAINS ?= $(dir $(CHANNEL))reports/scan_chains.txt
JOBS           ?= 2
TIMEOUT        ?= 1800

LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB   := $(LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB   := $(LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
BENCH      := $(ROOT)/tests/scan_shift/scan_shift_tb.sv
CLOCK_GATE := $(ROOT)/tests/scan_shift/sg13g2_slgcp_1.v

# Two-state models from the Liberty functions. The memories are empty
# boxes, because in shift their outputs reach only the functional inputs
# of scan flops.
YOSYS      := yosys -q
VERILATOR  := verilator --binary --timing --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
              -Wno-TIMESCALEMOD -j $(JOBS) --build-jobs $(JOBS) -CFLAGS -O1

.PHONY: netlist inputs run

# Chains 0 and 1 are the top's own, and chains 2k+2 and 2k+3 are the two
# chains of u_channel_k, so their lengths come from the channel's report.
netlist: inputs
	mkdir -p $(OUT)/netlist
	$(YOSYS) -p "read_liberty -ignore_miss_func $(CELL_LIB); read_liberty -lib $(SRAM_LIB); \
	  write_verilog -noattr $(OUT)/netlist/cells.v; write_verilog -noattr -blackboxes $(OUT)/netlist/memories.v"
	top_0=$$(awk '$$1 == "chain_0_clk_core" {print $$2}' $(TOP_CHAINS)); \
	top_1=$$(awk '$$1 == "chain_1_other_clocks" {print $$2}' $(TOP_CHAINS)); \
	channel_0=$$(awk '$$1 == "chain_0_clk_core" {print $$2}' $(CHANNEL_CHAINS)); \
	channel_1=$$(awk '$$1 == "chain_1_other_clocks" {print $$2}' $(CHANNEL_CHAINS)); \
	test -n "$$top_0" -a -n "$$top_1" -a -n "$$channel_0" -a -n "$$channel_1"; \
	{ echo "+length_0=$$top_0 +length_1=$$top_1"; \
	  for index in 0 1 2 3; do \
	    echo "+length_$$((2 * index + 2))=$$channel_0 +length_$$((2 * index + 3))=$$channel_1"; \
	  done; } > $(OUT)/netlist/expected.args

	start=$$(date +%s); \
	$(VERILATOR) -Mdir $(OUT)/netlist/obj -o scan_shift $(OUT)/netlist/cells.v $(OUT)/netlist/memories.v $(CLOCK_GATE) \
	  $(CHANNEL) $(NETLIST) $(BENCH) > $(OUT)/netlist/build.log 2>&1 \
	  || { tail -n 20 $(OUT)/netlist/build.log; echo "scan_shift: build failed"; exit 1; }; \
	echo "scan_shift: built in $$(( $$(date +%s) - start )) s"
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run DIR=$(OUT)/netlist

inputs:
	@for file in $(NETLIST) $(CHANNEL) $(TOP_CHAINS) $(CHANNEL_CHAINS) $(CELL_LIB) $(SRAM_LIB); do \
	  if [ ! -f $$file ]; then echo "scan_shift: missing $$file"; exit 1; fi; \
	done

# the last line must report every chain passed
run:
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT) $(DIR)/obj/scan_shift $$(cat $(DIR)/expected.args) > $(DIR)/scan_shift.log 2>&1 || status=$$?; \
	grep '^scan_shift:' $(DIR)/scan_shift.log || true; \
	echo "scan_shift: simulated in $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "scan_shift: timed out after $(TIMEOUT) s"; fi; \
	test $$status -eq 0; \
	grep '^scan_shift: ' $(DIR)/scan_shift.log | tail -n 1 | grep -qE '^scan_shift: 10 of 10 chains passed$$'
