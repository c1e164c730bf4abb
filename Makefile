NUM_THREADS ?= 8
BUILD := build

export DESIGN_TOP := crx
export NUM_THREADS

# sources and constraints
export RTL_FILES ?= rtl/crx_pkg.sv $(filter-out rtl/crx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)
export FUNC_SDC := constraints/crx_func.sdc
export SHIFT_SDC := constraints/crx_shift.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
export TRACKS_TCL := $(PLATFORM_DIR)/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# The srams' typical views limit address and mask slew to 0.04 ns, which stops slew
# repair; the flow reads copies without that limit and the constraints set their own.
VIEWS := $(BUILD)/views
export MACRO_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

include tools/tools.mk

# A stage reruns when the content of its inputs changes: each keeps a hash of them,
# rewritten only when it differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan macros pins tapcell pdn scan place report check-floorplan clean-flow
FORCE:

# synthesis
SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC := $(FUNC_SDC)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(RTL_FILES) $(DONT_USE_CELLS) $(SLOW_LIB))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(SYNTH_DIR))

synth: $(SYNTH_NETLIST)

# layout stages, each reading the database of the one before
LAYOUT_COMMON := flow/setup.tcl $(SDC_FILES) $(MACRO_LIBS)

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(3) $(LAYOUT_COMMON) FORCE
	$$(call hash_inputs,$(2) flow/$(1).tcl $(3) $(LAYOUT_COMMON),$(1))

$(BUILD)/$(1)/$(DESIGN_TOP).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) $$(call run_stage,$(1),$(BUILD)/$(1))

$(1): $(BUILD)/$(1)/$(DESIGN_TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,pins,$(BUILD)/macros/$(DESIGN_TOP).odb,flow/pin_order.cfg))
$(eval $(call layout_stage,tapcell,$(BUILD)/pins/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/tapcell/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,scan_replace,$(BUILD)/pdn/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,place,$(BUILD)/scan_replace/$(DESIGN_TOP).odb,))
scan: scan_replace

# timing at ss in func mode, utilization and a picture of the placed design
REPORT_DIR := $(BUILD)/report
$(REPORT_DIR)/inputs.sha: $(BUILD)/place/$(DESIGN_TOP).odb flow/report.tcl flow/picture.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$(BUILD)/place/$(DESIGN_TOP).odb flow/report.tcl flow/picture.tcl $(LAYOUT_COMMON),report)

$(REPORT_DIR)/timing.rpt: $(REPORT_DIR)/inputs.sha
	STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).odb STAGE_OUTPUT=$(REPORT_DIR) $(call run_stage,report,$(REPORT_DIR))
	STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).def STAGE_OUTPUT=$(REPORT_DIR) $(call run_picture,picture,$(REPORT_DIR))

report: $(REPORT_DIR)/timing.rpt

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/$(DESIGN_TOP).odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN_TOP).def \
	    --placed $(BUILD)/place/$(DESIGN_TOP).def --lef $(CELL_LEF) $(MACRO_LEFS) --liberty $(SLOW_LIB)

clean-flow:
	rm -rf $(SYNTH_DIR) $(VIEWS) $(addprefix $(BUILD)/,floorplan macros pins tapcell pdn scan_replace place report)
