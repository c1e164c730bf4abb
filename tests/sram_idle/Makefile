# The bench's runs with a monitor bound into each SRAM model: every port that a gated
# clock leaves idle must have been deselected by a rising edge after its last access.
# run-without-edge builds the same runs from a copy of the wrappers that stops each port's
# clock right after its access, and must fail. RTL_DEFINES names the RTL's configuration
# defines (CRX_DEEP), none for crx.
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/sram_idle
JOBS ?= 4
TESTS ?= workload s2 air_rate crc_export headers pressure overlap cut_short resets host margins

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl_sources = $(1)/crx_pkg.sv $(filter-out $(1)/crx_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
SOURCES = \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(sort $(wildcard $(ROOT)/tb/models/*.v)) \
  $(call rtl_sources,$(1)) \
  $(abspath idle_monitor.sv) \
  $(ROOT)/tb/crx_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES))

.PHONY: run run-without-edge

# build directory, rtl folder
define build_bench
	@mkdir -p $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module crx_tb -I$(ROOT)/tb --Mdir $(1)/obj -o crx_tb -j $(JOBS) \
	    $(call SOURCES,$(2)) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes when it exits 0, prints BENCH PASS, a monitor line for each port that the
# configuration gives (20 in crx, 38 in crx_deep), and no parked access.
define run_tests
	@cd $(ROOT); passed=0; failed=0; \
	for test in $(TESTS); do \
	    log=$(1)/$$test.log; \
	    $(1)/obj/crx_tb +test=$$test > $$log 2>&1; status=$$?; \
	    ports=$$(grep -c "^IDLE crx_tb\..*: [0-9]* rising edges, 0 parked accesses" $$log); \
	    expected=$$(sed -n 's/^IDLE ports \([0-9][0-9]*\)$$/\1/p' $$log | head -1); \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ -n "$$expected" ] && [ "$$ports" -eq "$$expected" ] \
	            && ! grep -q "IDLE FAIL\|BENCH FAIL\|%Error" $$log; then \
	        passed=$$((passed + 1)); echo "sram idle $$test: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "sram idle $$test: FAIL ($$log, $$ports of $${expected:-unknown} ports clean)"; \
	        grep -m 1 "IDLE FAIL\|BENCH FAIL\|%Error" $$log || tail -3 $$log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

run:
	$(call build_bench,$(BUILD),$(RTL))
	$(call run_tests,$(BUILD))

run-without-edge:
	@rm -rf $(BUILD)/without-edge && mkdir -p $(BUILD)/without-edge/rtl
	cp $(call rtl_sources,$(RTL)) $(BUILD)/without-edge/rtl/
	sed -i 's/ || [a-z0-9]*_was_selected)/)/' $(BUILD)/without-edge/rtl/crx_sram_*.sv
	test $$(grep -c "_was_selected)" $(BUILD)/without-edge/rtl/crx_sram_*.sv | awk -F: '{ total += $$2 } END { print total }') -eq 0
	@if $(MAKE) --no-print-directory run-only RUN_DIR=$(BUILD)/without-edge RUN_RTL=$(BUILD)/without-edge/rtl \
	        TESTS="workload headers"; then \
	    echo "sram idle: the wrappers without the deselecting edge passed, so the monitor sees nothing"; exit 1; \
	fi
	@grep -q "^IDLE FAIL" $(BUILD)/without-edge/workload.log $(BUILD)/without-edge/headers.log || \
	    { echo "sram idle: the wrappers without the deselecting edge failed, but no monitor saw a parked port"; exit 1; }
	@echo "sram idle: the wrappers without the deselecting edge fail as expected"

.PHONY: run-only
run-only:
	$(call build_bench,$(RUN_DIR),$(RUN_RTL))
	$(call run_tests,$(RUN_DIR))
