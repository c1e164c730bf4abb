# power by unit and static drop of the routed block at tt, from the workload run on the
# routed netlist at the clk_core period of CRX_GRADE
POWER_DIR := $(GRADE_DIR)/power
POWER_INPUT := $(BUILD)/final/$(DESIGN_TOP).odb
POWER_VCD := $(POWER_DIR)/workload.vcd

# The dump holds 1 ms of the sustained four-channel traffic, from 1 ms into the run, when
# the configuration is long written. The run ends with the window.
POWER_START_NS ?= 1000000
POWER_LENGTH_NS ?= 1000000

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
    $(foreach sram,$(SRAMS),tb/models/$(sram).v) rtl/crx_pkg.sv $(BUILD)/final/$(DESIGN_TOP).v \
    +incdir+tb tb/crx_tb.sv scripts/power_activity.sv
POWER_BENCH := $(wildcard tb/*.sv tb/*.svh tb/models/*.v) $(wildcard tests/cases/workload/*)

$(POWER_VCD): $(POWER_INPUT) scripts/power_activity.sv $(POWER_BENCH)
	@mkdir -p $(@D)
	rm -f $@ $@.part
	tools/simulate crx_tb 1 -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) $(POWER_SOURCES) +test=workload +period_ns=$(GRADE_PERIOD_NS) \
	    +power_vcd=$@.part \
	    +power_start_ns=$(POWER_START_NS) +power_length_ns=$(POWER_LENGTH_NS) \
	    > $(POWER_DIR)/simulation.log 2>&1 || { tail -20 $(POWER_DIR)/simulation.log; exit 1; }
	@if grep "BENCH FAIL" $(POWER_DIR)/simulation.log; then exit 1; fi
	@grep "power window closes" $(POWER_DIR)/simulation.log || \
	    { echo "power: the run ended before the window closed"; exit 1; }
	mv $@.part $@

# The parasitics come from the router's extraction with the kit's nominal rules, unless
# POWER_SPEF names a file. At least POWER_MIN_ANNOTATED of the pins must take their
# activity from the dump, and the drop with the supplies at the pins must stay under
# POWER_MAX_DROP_PCT.
POWER_SPEF ?=
POWER_RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
POWER_SCOPE ?= crx_tb/dut
POWER_MIN_ANNOTATED ?= 0.95
POWER_SRAM_W ?= 0.003
POWER_MAX_DROP_PCT ?= 3.0
POWER_ENV := CHECK_INPUT=$(POWER_INPUT) POWER_OUTPUT=$(POWER_DIR) POWER_VCD=$(POWER_VCD) \
    POWER_SCOPE=$(POWER_SCOPE) TYPICAL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
    POWER_SPEF="$(POWER_SPEF)" POWER_RCX_RULES=$(POWER_RCX_RULES) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
    POWER_SRAM_W=$(POWER_SRAM_W) POWER_MAX_DROP_PCT=$(POWER_MAX_DROP_PCT)

GRADE_CHECKS += power

.PHONY: power power-units power-grid

power-units: $(POWER_VCD) $(MACRO_LIBS)
	$(POWER_ENV) $(call run_check,scripts/power.tcl,$(POWER_DIR)/units.txt)

power-grid: $(POWER_VCD) $(MACRO_LIBS)
	$(POWER_ENV) $(call run_check,scripts/power_grid.tcl,$(POWER_DIR)/grid.txt)

power: power-units power-grid
