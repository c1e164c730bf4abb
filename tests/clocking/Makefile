# SIM compiles and runs a testbench in the simulator (SIM TOP SEED SOURCES PLUSARGS); the
# caller sets it.
SIM ?=
PDK_ROOT ?= /opt/pdk
RTL := ../../rtl
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(RTL)/crx_clock_gate.sv \
  $(RTL)/crx_reset_sync.sv \
  $(RTL)/crx_clocking.sv \
  tb_clocking.sv

DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SEED ?= 1
PLUSARGS ?=

.PHONY: run check-sim

run: check-sim
	$(SIM) tb_clocking $(SEED) $(DEFINES) $(SOURCES) $(PLUSARGS)

check-sim:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
