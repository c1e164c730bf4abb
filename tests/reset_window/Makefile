# SIM compiles and runs a testbench in the simulator (SIM TOP SEED SOURCES PLUSARGS); the
# caller sets it. RTL_DEFINES names the RTL's configuration defines (CRX_DEEP), none for crx.
SIM ?=
PDK_ROOT ?= /opt/pdk
ROOT := $(abspath ../..)
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MODELS := $(ROOT)/tb/models

# routed netlist, its SDFs (max delays at ss, min at ff) and the sign-off report whose clock
# arrivals give the neighbours' insertion at each corner
NETLIST ?= $(ROOT)/build/final/crx.v
SDF_SS ?= $(ROOT)/build/final/grade_100/gatesim/crx_ss_100C_1v60.sdf
SDF_FF ?= $(ROOT)/build/final/grade_100/gatesim/crx_ff_n40C_1v95.sdf
REPORT ?= $(ROOT)/build/signoff/crx_fast/report.json
INSERTION_SS ?=
INSERTION_FF ?=
BUILD ?= $(ROOT)/build/final/grade_100/reset_window

# clk_core period of the grade under test
PERIOD_NS ?= 10

# Each corner's offsets are dealt out to PARTS simulator processes of two threads each.
PARTS ?= 2
TIME_LIMIT ?= 1800
SEED ?= 1
PLUSARGS ?=

include $(ROOT)/tools/tools.mk

SOURCES = \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(NETLIST) \
  $(ROOT)/rtl/crx_pkg.sv \
  +incdir+$(BUILD)/$(1) \
  tb_reset_window.sv

.PHONY: run run-ss run-ff check-sim

run: run-ss run-ff

# corner, delay kind, SDF, insertion plusargs and corner name of the sign-off report
define corner_run
run-$(1): check-sim
	@mkdir -p $(BUILD)/$(1)
	@for file in $(NETLIST) $(3) $(CELLS)/sky130_fd_sc_hd.v; do \
	    test -f $$$$file || { echo "FAIL $(1): no $$$$file"; exit 1; }; \
	done
	@rm -f $(BUILD)/$(1)/part*.log $(BUILD)/$(1)/part*.tsv $(BUILD)/$(1)/summary.txt
	python3 list_config_flops.py $(NETLIST) $(BUILD)/$(1)/config_flops.svh
	@insertion='$(4)'; \
	if [ -z "$$$$insertion" ]; then \
	    insertion=$$$$(python3 $(ROOT)/scripts/clock_means.py --report $(REPORT) --corner $(5)) || exit 1; \
	fi; \
	echo "$(1): clk_core at $(PERIOD_NS) ns, neighbours clocked at $$$$insertion, $(PARTS) parts"; \
	start=$$$$(date +%s); \
	for part in $$$$(seq 0 $$$$(($(PARTS) - 1))); do \
	    timeout $(TIME_LIMIT) $(SIM) tb_reset_window $(SEED) $(addprefix -D,$(RTL_DEFINES)) $(call SOURCES,$(1)) \
	        $(call sdf_annotation_at,$(2),tb_reset_window.dut,$(3),$(BUILD)/$(1)/part$$$$part.tsv) \
	        $$$$insertion +period_ns=$(PERIOD_NS) +part=$$$$part +parts=$(PARTS) $(PLUSARGS) \
	        > $(BUILD)/$(1)/part$$$$part.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	done; \
	parts=""; part=0; \
	for pid in $$$$pids; do \
	    wait $$$$pid; status=$$$$?; \
	    parts="$$$$parts --part $(BUILD)/$(1)/part$$$$part.log $(BUILD)/$(1)/part$$$$part.tsv $$$$status"; \
	    part=$$$$((part + 1)); \
	done; \
	python3 check_run.py --corner $(1) $$$$parts > $(BUILD)/$(1)/summary.txt; verdict=$$$$?; \
	echo "run time $$$$(($$$$(date +%s) - start)) s" >> $(BUILD)/$(1)/summary.txt; \
	grep -v "^$(1) " $(BUILD)/$(1)/summary.txt; \
	echo "trials in $(BUILD)/$(1)/summary.txt"; \
	exit $$$$verdict
endef
$(eval $(call corner_run,ss,max,$(SDF_SS),$(INSERTION_SS),ss_100C_1v60))
$(eval $(call corner_run,ff,min,$(SDF_FF),$(INSERTION_FF),ff_n40C_1v95))

check-sim:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
