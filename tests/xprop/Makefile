# SIM compiles and runs a testbench in the simulator (SIM TOP SEED SOURCES PLUSARGS); the
# caller sets it. RTL_DEFINES names the RTL's configuration defines (CRX_DEEP), none for crx.
SIM ?=
PDK_ROOT ?= /opt/pdk
RTL := ../../rtl
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

RTL_SOURCES := $(RTL)/crx_pkg.sv $(filter-out $(RTL)/crx_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))

# the sram models carry no timescale and take the one of the cell models before them
SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(RTL_SOURCES) \
  crx_xprop_tb.sv

DEFINES := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES))
SEED ?= 1
PLUSARGS ?=

.PHONY: run run-without-sync check-sim

run: check-sim
	$(SIM) crx_xprop_tb $(SEED) $(DEFINES) $(SOURCES) $(PLUSARGS)

# The bench has to fail here, as the divided clocks never leave x. Its own report is
# required, so a simulator that does not run at all counts as a failure too.
run-without-sync: check-sim
	$(SIM) crx_xprop_tb $(SEED) $(DEFINES) $(SOURCES) +no_divider_sync 2>&1 \
	    | grep -m 1 "divided clock unknown"

check-sim:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
