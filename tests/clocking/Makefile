# SIM compiles and runs a testbench in the simulator (SIM TOP SEED SOURCES PLUSARGS); the
# caller sets it. RTL_DEFINES names the RTL's configuration defines (CRX_DEEP), none for crx.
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

# routed netlist with the cycle models of the srams, which carry no timescale and take
# the one of the cell models before them
NETLIST ?= ../../build/final/crx.v
MODELS := ../../tb/models

NETLIST_SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(NETLIST) \
  tb_clocking_netlist.sv

DEFINES := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES))
SEED ?= 1
PLUSARGS ?=

.PHONY: run run-netlist check-sim

run: check-sim
	$(SIM) tb_clocking $(SEED) $(DEFINES) $(SOURCES) $(PLUSARGS)

run-netlist: check-sim
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	$(SIM) tb_clocking_netlist $(SEED) $(DEFINES) $(NETLIST_SOURCES) $(PLUSARGS)

check-sim:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
