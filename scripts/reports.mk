# timing reports on the database of REPORT_STAGE at the grade of CRX_GRADE, in a folder of
# the grade: the worst paths of each mode and corner, the slew at the srams' pins, the two
# named crossing risks and the srams' timing budget
REPORT_STAGE ?= final
REPORT_INPUT := $(BUILD)/$(REPORT_STAGE)/$(DESIGN_TOP).odb
REPORT_OUTPUT := $(BUILD)/$(REPORT_STAGE)/grade_$(CRX_GRADE)
PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,worst_paths-$(corner)-$(mode)))
GRADE_CHECKS += path-reports macro-slew named-risks interface-slack reset-trees reset-arcs
export SRAM_PIN_SLEW

.PHONY: path-reports macro-slew named-risks $(PATH_REPORTS) macro_slew-ss named_risks

$(REPORT_OUTPUT):
	mkdir -p $@

$(PATH_REPORTS): $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=$(word 2,$(subst -, ,$@)) CHECK_MODE=$(word 3,$(subst -, ,$@)) \
	    $(call run_check,scripts/worst_paths.tcl,$(REPORT_OUTPUT)/$@.txt)

macro_slew-ss: $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=ss $(call run_check,scripts/macro_slew.tcl,$(REPORT_OUTPUT)/$@.txt)

# setup and hold together, since the margin of each risk weighs one against the other
named_risks: $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER="ss ff" $(call run_check,scripts/named_risks.tcl,$(REPORT_OUTPUT)/$@.txt)

path-reports: $(PATH_REPORTS)
macro-slew: macro_slew-ss
named-risks: named_risks

# worst slack at each edge's ports, setup at ss and hold at ff, in each mode
INTERFACE_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,interface_slack-$(corner)-$(mode)))
.PHONY: interface-slack $(INTERFACE_REPORTS)

$(INTERFACE_REPORTS): $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=$(word 2,$(subst -, ,$@)) CHECK_MODE=$(word 3,$(subst -, ,$@)) \
	    $(call run_check,scripts/interface_slack.tcl,$(REPORT_OUTPUT)/$@.txt)

interface-slack: $(INTERFACE_REPORTS)

# loads, depth and latest release of each asynchronous reset net at ss, in each mode
RESET_REPORTS := $(foreach mode,func shift,reset_trees-ss-$(mode))
.PHONY: reset-trees $(RESET_REPORTS)

$(RESET_REPORTS): $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=ss CHECK_MODE=$(word 3,$(subst -, ,$@)) \
	    $(call run_check,scripts/reset_trees.tcl,$(REPORT_OUTPUT)/$@.txt)

reset-trees: $(RESET_REPORTS)

# reset-to-output paths with the preset and clear arcs on, setup at ss and hold at ff,
# in func mode
RESET_ARC_REPORTS := $(foreach corner,ss ff,reset_arcs-$(corner))
.PHONY: reset-arcs $(RESET_ARC_REPORTS)

$(RESET_ARC_REPORTS): $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=$(word 2,$(subst -, ,$@)) CHECK_MODE=func \
	    $(call run_check,scripts/reset_arcs.tcl,$(REPORT_OUTPUT)/$@.txt)

reset-arcs: $(RESET_ARC_REPORTS)

# The reset-arc report on a case of its own, which must miss: the case's capture flop is
# cleared by the same clocked assertion as the toggle flop that feeds it, but after its
# capture edge, so it is judged as a same-clock end and not held. The toggle flop's own end
# is cleared in time and must be held.
HELD_CASE := tests/cases/reset_arc_held
HELD_OUTPUT := $(BUILD)/reset_arc_held
.PHONY: reset-arcs-held-bad reset-arcs-held-late reset-arcs-held-early-bad

$(HELD_OUTPUT)/%.odb: $(HELD_CASE)/%.v $(HELD_CASE)/build.tcl
	@mkdir -p $(@D)
	HELD_CASE_NAME=$* STAGE_OUTPUT=$(@D) $(call run_check,$(HELD_CASE)/build.tcl,$(@D)/$*.log)

reset-arcs-held-bad: $(HELD_OUTPUT)/reset_arc_held.odb $(HELD_CASE)/reset_arc_held.sdc
	( CHECK_INPUT=$< CHECK_CORNER=ss CHECK_MODE=func FUNC_SDC=$(HELD_CASE)/reset_arc_held.sdc MACRO_LIBS= \
	    $(call run_check,scripts/reset_arcs.tcl,$(HELD_OUTPUT)/reset_arcs-ss.txt) ); test $$? -eq 1
	grep -Eq '^reset_gate/X +2 +clk:2 +clock +2 +reset_sync/CLK$$' $(HELD_OUTPUT)/reset_arcs-ss.txt
	grep -Eq '^reset_gate/X +clock +held +1 +-?[0-9.]+ +counter/D$$' $(HELD_OUTPUT)/reset_arcs-ss.txt
	grep -Eq '^reset_gate/X +clock +same +1 +-[0-9.]+ +capture/D +FAIL$$' $(HELD_OUTPUT)/reset_arcs-ss.txt
	grep -q '^FAIL reset-to-output paths at ss in func mode: 1 miss(es)$$' $(HELD_OUTPUT)/reset_arcs-ss.txt

# The same on a second case, whose capture flop's clear is released in time for the recovery
# check and for the data's required time but asserted after the capture edge. The report
# must time the assertion and fail the end as a same-clock end.
reset-arcs-held-late: $(HELD_OUTPUT)/reset_arc_held_late.odb $(HELD_CASE)/reset_arc_held_late.sdc
	( CHECK_INPUT=$< CHECK_CORNER=ss CHECK_MODE=func FUNC_SDC=$(HELD_CASE)/reset_arc_held_late.sdc MACRO_LIBS= \
	    $(call run_check,scripts/reset_arcs.tcl,$(HELD_OUTPUT)/reset_arcs_late-ss.txt) ); test $$? -eq 1
	grep -Eq '^reset_gate/X +2 +clk:2 +clock +2 +reset_sync/CLK$$' $(HELD_OUTPUT)/reset_arcs_late-ss.txt
	grep -Eq '^reset_gate/X +clock +held +1 +-?[0-9.]+ +counter/D$$' $(HELD_OUTPUT)/reset_arcs_late-ss.txt
	grep -Eq '^reset_gate/X +clock +same +1 +-[0-9.]+ +capture/D +FAIL$$' $(HELD_OUTPUT)/reset_arcs_late-ss.txt
	grep -Eq '^reset_gate/X +2 +[0-9.]+ +capture/RESET_B$$' $(HELD_OUTPUT)/reset_arcs_late-ss.txt
	grep -q '^FAIL reset-to-output paths at ss in func mode: 1 miss(es)$$' $(HELD_OUTPUT)/reset_arcs_late-ss.txt

# A third case for the held early kind: the capture flop misses setup from the host-like
# reset, which its two-flop synchronizer launches, and is cleared from reset_n through five
# delay gates, later than that launch can come. The report must fail the end as held early.
reset-arcs-held-early-bad: $(HELD_OUTPUT)/reset_arc_held_early.odb $(HELD_CASE)/reset_arc_held_early.sdc
	( CHECK_INPUT=$< CHECK_CORNER=ss CHECK_MODE=func FUNC_SDC=$(HELD_CASE)/reset_arc_held_early.sdc MACRO_LIBS= \
	    $(call run_check,scripts/reset_arcs.tcl,$(HELD_OUTPUT)/reset_arcs_early-ss.txt) ); test $$? -eq 1
	grep -Eq '^host_gate/X +1 +clk:1 +clock +3 +sync_stage2/CLK$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt
	grep -Eq '^host_gate/X +clock +held +1 +[0-9.]+ +setting_flop/D$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt
	grep -Eq '^host_gate/X +clock +held early +1 +-[0-9.]+ +capture/D +FAIL$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt
	grep -Eq '^reset_n +2 +[0-9.]+ +sync_stage2/CLK$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt
	grep -Eq '^   reset_n asserts capture/RESET_B [0-9.]+ after its fall, .* margin -[0-9.]+$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt
	grep -q '^FAIL reset-to-output paths at ss in func mode: 1 miss(es)$$' $(HELD_OUTPUT)/reset_arcs_early-ss.txt

# read delay, setup and hold that the worst path at each sram pin class tolerates, at ss
# and ff, on the grade's sign-off parasitics of the final layout
SRAM_BUDGET_REPORTS := $(foreach corner,ss ff,sram_budget-$(corner))
SRAM_BUDGET_SPEF_DIR ?= $(if $(filter final,$(REPORT_STAGE)),$(GRADE_SIGNOFF_DIR)/parasitics)
GRADE_CHECKS += sram-budget
.PHONY: sram-budget $(SRAM_BUDGET_REPORTS)

$(SRAM_BUDGET_REPORTS): $(REPORT_INPUT) $(MACRO_LIBS) | $(REPORT_OUTPUT)
	CHECK_INPUT=$< CHECK_CORNER=$(word 2,$(subst -, ,$@)) CHECK_SPEF_DIR=$(SRAM_BUDGET_SPEF_DIR) \
	    $(call run_check,scripts/sram_budget.tcl,$(REPORT_OUTPUT)/$@.txt)

sram-budget: $(SRAM_BUDGET_REPORTS)
