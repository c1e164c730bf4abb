# SIM is a command that compiles and runs a testbench (SIM TOP SEED SOURCES PLUSARGS).
# Left empty, the bench is built and run in Verilator. RTL_DEFINES names the RTL's
# configuration defines (CRX_DEEP), none for crx.
SIM ?=
VERILATOR ?= verilator
JOBS ?= 8
PDK_ROOT ?= /opt/pdk
ROOT := ../..
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# stitched netlist and chain report of the stitching step
STITCH ?= $(ROOT)/build/stitch
NETLIST ?= $(STITCH)/crx.v
CHAINS ?= $(STITCH)/chains.txt
WORK ?= $(ROOT)/build/scan/flush

# The layout flow can rewrite both while the bench builds, so the run takes copies first.
NETLIST_COPY = $(WORK)/netlist.v
CHAINS_COPY = $(WORK)/chains.txt

# every scan flop of the netlist but the spares, whose scan data input stays on their
# group's tie net until a metal-only change puts one into a chain
SCAN_FLOPS = $$(grep '\.SCD(' $(NETLIST_COPY) | grep -vc '\.SCD(spare_[0-9]*_low)')

# the sram models and the netlist carry no timescale and take the one of the cell models
SOURCES = \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(NETLIST_COPY) \
  tb_scan_flush.sv

DEFINES := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES))
SEED ?= 1
PLUSARGS ?=
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0

.PHONY: run run-broken flush

run: flush

# The bench has to fail here: one flop takes its scan input from two places back,
# so that its chain is one shorter than the report says.
run-broken:
	@mkdir -p $(WORK)-broken
	cp $(CHAINS) $(WORK)-broken/chains_in.txt
	python3 break_chain.py $(NETLIST) $(WORK)-broken/chains_in.txt $(WORK)-broken/broken.v
	! $(MAKE) flush NETLIST=$(WORK)-broken/broken.v CHAINS=$(WORK)-broken/chains_in.txt WORK=$(WORK)-broken

flush:
	@test -f $(NETLIST) && test -f $(CHAINS) || { echo "no stitched netlist or chain report"; exit 1; }
	@mkdir -p $(WORK)
	cp $(CHAINS) $(CHAINS_COPY)
	cp $(NETLIST) $(NETLIST_COPY)
ifeq ($(SIM),)
	$(VERILATOR) $(VERILATOR_FLAGS) $(DEFINES) $(SOURCES) --top-module tb_scan_flush \
	  --Mdir $(WORK) -o tb_scan_flush > $(WORK)/build.log 2>&1 || { tail -20 $(WORK)/build.log; exit 1; }
	$(WORK)/tb_scan_flush +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  +chains=$(CHAINS_COPY) +flops=$(SCAN_FLOPS) $(PLUSARGS)
else
	$(SIM) tb_scan_flush $(SEED) $(DEFINES) $(SOURCES) \
	  +chains=$(CHAINS_COPY) +flops=$(SCAN_FLOPS) $(PLUSARGS)
endif
