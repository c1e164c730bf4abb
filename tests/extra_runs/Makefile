# The [[extra_bench]] runs of a sign-off configuration on their own, with its defines and the
# first clock's period of its design description (scripts/extra_bench.py lists them). The
# bench is built in Verilator with the sign-off bench's warnings and start options. A run
# passes when it exits 0 and prints BENCH PASS with no BENCH FAIL or error.
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/extra_runs
CONFIG ?= signoff/crx.toml
JOBS ?= 3

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RTL_SOURCES := $(RTL)/crx_pkg.sv $(filter-out $(RTL)/crx_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(sort $(wildcard $(ROOT)/tb/models/*.v)) \
  $(RTL_SOURCES) \
  $(ROOT)/tb/crx_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: run

run:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 scripts/extra_bench.py $(CONFIG) > $(BUILD)/runs.txt
	sed -n '3,$$p' $(BUILD)/runs.txt > $(BUILD)/plusargs.txt
	defines=$$(sed -n 1p $(BUILD)/runs.txt); \
	    $(VERILATOR) $(VERILATOR_FLAGS) $$(for define in $$defines; do echo -D$$define; done) --top-module crx_tb \
	        -I$(ROOT)/tb --Mdir $(BUILD)/obj -o crx_tb -j $(JOBS) $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	        { tail -20 $(BUILD)/build.log; exit 1; }
	@cd $(ROOT); period=$$(sed -n 2p $(BUILD)/runs.txt); passed=0; failed=0; \
	while read -r plusargs; do \
	    log=$(BUILD)/$$(echo "$$plusargs" | tr -c 'a-z0-9_\n' '_' | sed 's/^_*//').log; \
	    $(BUILD)/obj/crx_tb $$plusargs +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	        passed=$$((passed + 1)); echo "$$plusargs: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "$$plusargs: FAIL ($$log)"; \
	        grep -m 1 "BENCH FAIL\|%Error" $$log || tail -3 $$log; \
	    fi; \
	done < $(BUILD)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0
