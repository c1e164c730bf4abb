# The bench's powerup run from ten start states of every register, latch and memory: all
# zeros, all ones, and random at seeds 1 to 8. It is built with CRX_TB_POWER_UP, so reset_n
# and hresetn are low from time 0 and never fall. The sign-off bench runs in Verilator, whose
# random start this takes. The kit cells that the RTL instantiates come from the kit's models.
# RTL_DEFINES names the RTL's configuration defines (CRX_DEEP), none for crx.
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/powerup
JOBS ?= 4
SEEDS ?= 1 2 3 4 5 6 7 8

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RTL_SOURCES := $(RTL)/crx_pkg.sv $(filter-out $(RTL)/crx_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(sort $(wildcard $(ROOT)/tb/models/*.v)) \
  $(RTL_SOURCES) \
  $(ROOT)/tb/crx_tb.sv

BENCH := $(BUILD)/obj/crx_tb
STARTS := zeros ones $(addprefix random,$(SEEDS))

# the same warnings and start options as the sign-off bench
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= -DCRX_TB_POWER_UP $(addprefix -D,$(RTL_DEFINES))

.PHONY: run build FORCE

build: $(BENCH)

# the bench is built again when the defines change
$(BUILD)/defines: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_DEFINES)' | cmp -s - $@ || echo '$(RTL_DEFINES)' > $@

$(BENCH): $(SOURCES) $(BUILD)/defines $(wildcard $(ROOT)/tb/*.svh) $(wildcard $(ROOT)/tests/cases/powerup/*.hex)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module crx_tb -I$(ROOT)/tb --Mdir $(BUILD)/obj -o crx_tb -j $(JOBS) \
	    $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }

# A run passes when it exits 0 and prints BENCH PASS with no BENCH FAIL or error.
run: $(BENCH)
	@cd $(ROOT); passed=0; failed=0; \
	for start in $(STARTS); do \
	    case $$start in \
	        zeros) options="+verilator+rand+reset+0" ;; \
	        ones) options="+verilator+rand+reset+1" ;; \
	        *) options="+verilator+rand+reset+2 +verilator+seed+$${start#random}" ;; \
	    esac; \
	    log=$(BUILD)/powerup-$$start.log; \
	    $(BENCH) +test=powerup $$options > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	        passed=$$((passed + 1)); echo "powerup $$start: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "powerup $$start: FAIL ($$log)"; \
	        grep -m 1 "BENCH FAIL\|%Error" $$log || tail -3 $$log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
