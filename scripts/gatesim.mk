# the bench's powerup run on the routed netlist with its delays at the clk_core period of
# CRX_GRADE: max delays at ss, min delays at ff, from the corner parasitics of the grade's
# sign-off run
GATESIM_DIR ?= $(GRADE_DIR)/gatesim
GATESIM_LAYOUT ?= $(BUILD)/final
GATESIM_SPEF_DIR ?= $(GRADE_SIGNOFF_DIR)/parasitics
GATESIM_SOURCES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
    $(foreach sram,$(SRAMS),tb/models/$(sram).v) rtl/crx_pkg.sv $(GATESIM_LAYOUT)/$(DESIGN_TOP).v \
    +incdir+tb tb/crx_tb.sv
GATESIM_CORNERS := ss:ss_100C_1v60:max ff:ff_n40C_1v95:min

# The neighbours' registers are clocked at the block's mean insertion at the corner, taken
# from the clock arrivals of the grade's sign-off run.
GATESIM_REPORT ?= $(GRADE_SIGNOFF_DIR)/report.json
GATESIM_OPTIONS ?=

.PHONY: gatesim-sdf reset-window counter-window $(foreach corner,ss ff,gatesim-$(corner))

$(GATESIM_DIR)/crx_%.sdf: $(GATESIM_LAYOUT)/$(DESIGN_TOP).def scripts/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_INPUT=$(GATESIM_LAYOUT)/$(DESIGN_TOP).odb SDF_OUTPUT=$@ \
	    SDF_CELLS=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib SDF_SPEF=$(GATESIM_SPEF_DIR)/$*.spef \
	    SDF_DRIVERS=$(GATESIM_DIR)/sdf_$*_unannotated.tsv \
	    $(call run_check,scripts/write_sdf.tcl,$(GATESIM_DIR)/sdf_$*.log)

define gatesim_corner
gatesim-$(word 1,$(subst :, ,$(1))): $(GATESIM_DIR)/crx_$(word 2,$(subst :, ,$(1))).sdf
	$$(call require_newer,$(GATESIM_REPORT),run sign-off on this layout first)
	insertion=$$$$(python3 scripts/clock_means.py --report $(GATESIM_REPORT) --corner $(word 2,$(subst :, ,$(1)))) || exit 1; \
	echo "neighbours clocked at $$$$insertion"; \
	tools/simulate crx_tb 1 $(addprefix -D,$(RTL_DEFINES)) $(GATESIM_SOURCES) \
	    $$(call sdf_annotation_at,$(word 3,$(subst :, ,$(1))),crx_tb.dut,$$<,$(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1)))_checks.tsv) \
	    +test=powerup +period_ns=$(GRADE_PERIOD_NS) $$$$insertion $$(GATESIM_OPTIONS) \
	    > $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1))).log 2>&1; status=$$$$?; \
	    grep -E "BENCH (PASS|FAIL)|timing checks|annotat" $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1))).log; \
	    python3 scripts/timing_checks.py --corner $(word 1,$(subst :, ,$(1))) --summary '$(TIMING_CHECK_SUMMARY)' \
	        --table $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1)))_checks.tsv \
	        --log $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1))).log \
	        > $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1)))_checks.txt; checks=$$$$?; \
	    cat $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1)))_checks.txt; \
	    test $$$$status -eq 0 && grep -qx "BENCH PASS" $(GATESIM_DIR)/powerup_$(word 1,$(subst :, ,$(1))).log && test $$$$checks -eq 0
endef
$(foreach corner,$(GATESIM_CORNERS),$(eval $(call gatesim_corner,$(corner))))

gatesim-sdf: gatesim-ss gatesim-ff

# The reset-window runs at ss and ff on the routed netlist: hresetn and reset_n asserted at
# 25 ps steps around the pushes of a register access (tests/reset_window).
RESET_WINDOW_DIR ?= $(GRADE_DIR)/reset_window

reset-window: $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(GATESIM_DIR)/crx_$(corner).sdf)
	$(call run_simulation_make,tests/reset_window,-k -j 2 run-ss run-ff NETLIST=$(abspath $(GATESIM_LAYOUT))/$(DESIGN_TOP).v \
	    SDF_SS=$(abspath $(word 1,$^)) SDF_FF=$(abspath $(word 2,$^)) PERIOD_NS=$(GRADE_PERIOD_NS) \
	    REPORT=$(abspath $(GATESIM_REPORT)) BUILD=$(abspath $(RESET_WINDOW_DIR)))

# The counter-window runs at ss and ff on the routed netlist: reset_n falls at 25 ps steps over
# one clk_core period around the edge where a counter's cleared event races
# (tests/counter_window). Each corner takes four simulator processes of two threads.
COUNTER_WINDOW_DIR ?= $(GRADE_DIR)/counter_window

counter-window: $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(GATESIM_DIR)/crx_$(corner).sdf)
	$(call run_simulation_make,tests/counter_window,-k run-ss run-ff NETLIST=$(abspath $(GATESIM_LAYOUT))/$(DESIGN_TOP).v \
	    SDF_SS=$(abspath $(word 1,$^)) SDF_FF=$(abspath $(word 2,$^)) PERIOD_NS=$(GRADE_PERIOD_NS) \
	    REPORT=$(abspath $(GATESIM_REPORT)) BUILD=$(abspath $(COUNTER_WINDOW_DIR)))
