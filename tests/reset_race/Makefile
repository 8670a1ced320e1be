# ============================================================================
# Makefile : reset race test of snapshot, ownership and frame memory
# ============================================================================
# make -C tests/reset_race [OUT=<run folder>] [RTL_DIR=<RTL folder>] [OLD_PORTS=1]

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT     ?= $(HERE)/../../build/reset_race
RTL_DIR ?= ../../rtl
SEED    ?= 1
TIMEOUT ?= 60
SHOWN   ?= 10

RTL := $(abspath $(if $(filter /%,$(RTL_DIR)),$(RTL_DIR),$(HERE)/$(RTL_DIR)))

# OLD_PORTS=1 leaves the rst_writer_n connections out, for an ownership or a
# frame memory from before they took the writer's reset
DEFINES  := $(if $(filter 1,$(OLD_PORTS)),-DOLD_PORTS)
IVERILOG := iverilog -g2012 $(DEFINES)

SOURCES_snapshot  := $(RTL)/tmrx_sync.sv $(RTL)/tmrx_status_snapshot.sv $(HERE)/tb_snapshot_race.sv
SOURCES_ownership := $(RTL)/tmrx_sync.sv $(RTL)/tmrx_buffer_ownership.sv $(HERE)/tb_ownership_race.sv

# The kit's SRAM model is compiled without its specify block. Icarus runs no
# timing checks, and the memory bench checks port A's window itself.
SRAMS          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES_memory := $(SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(RTL)/tmrx_frame_memory.sv $(HERE)/tb_memory_race.sv
FLAGS_memory   := -gno-specify

.PHONY: all snapshot ownership memory

# every bench runs, and any failing fails the test
all:
	@status=0; \
	$(MAKE) --no-print-directory -f $(HERE)/Makefile snapshot || status=1; \
	$(MAKE) --no-print-directory -f $(HERE)/Makefile ownership || status=1; \
	$(MAKE) --no-print-directory -f $(HERE)/Makefile memory || status=1; \
	if [ $$status -ne 0 ]; then echo "reset race test FAILED"; exit 1; fi; \
	echo "reset race test passed"

# A bench passes only when vvp ends normally and its last line is PASS.
snapshot ownership memory:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/$@.vvp $(OUT)/$@.log
	@echo "$@: $(RTL)"
	$(IVERILOG) $(FLAGS_$@) -s tb_$@_race -o $(OUT)/$@.vvp $(SOURCES_$@)
	@code=0; \
	timeout $(TIMEOUT) vvp -n $(OUT)/$@.vvp +seed=$(SEED) > $(OUT)/$@.log 2>&1 || code=$$?; \
	{ grep -m $(SHOWN) '^case ' $(OUT)/$@.log || true; }; \
	failing=$$(grep -c '^case ' $(OUT)/$@.log || true); \
	if [ $$failing -gt $(SHOWN) ]; then echo "$$((failing - $(SHOWN))) more failing cases in $(OUT)/$@.log"; fi; \
	{ grep -E '^(summary|failures by kind|watchdog)' $(OUT)/$@.log || true; }; \
	result=$$(tail -n 1 $(OUT)/$@.log); \
	echo "$@: $${result:-no result} (vvp exit $$code)"; \
	test $$code -eq 0 && test "$$result" = PASS
