NUM_THREADS ?= 8
BUILD ?= build

export DESIGN_TOP := crx
export NUM_THREADS

# the floorplan's numbers, which the layout stages read
export FLOW_SETTINGS ?= flow/settings/$(DESIGN_TOP).tcl

# sources and constraints
export RTL_FILES ?= rtl/crx_pkg.sv $(filter-out rtl/crx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# configuration defines of the RTL: none for crx, CRX_DEEP for crx_deep
export RTL_DEFINES ?=
SDC_FILES := $(wildcard constraints/*.sdc)
export FUNC_SDC := constraints/crx_func.sdc
export SHIFT_SDC := constraints/crx_shift.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# Speed grades. The layout is made for 100 MHz and signed off at 80 and 100 MHz. The
# constraints take the grade from CRX_GRADE. Synthesis takes SYNTH_GRADE, which its hash
# holds, and the layout stages always take LAYOUT_GRADE, since their hashes do not hold
# the grade.
GRADES := 80 100
LAYOUT_GRADE := 100
SYNTH_GRADE := $(LAYOUT_GRADE)
export CRX_GRADE ?= $(LAYOUT_GRADE)
ifeq ($(filter $(CRX_GRADE),$(GRADES)),)
$(error CRX_GRADE '$(CRX_GRADE)' is not a grade: $(GRADES))
endif

# each grade's clk_core period and sign-off run, whose parasitics, clock arrivals and
# timing the grade's own checks read; their outputs go to a folder of the grade
GRADE_PERIOD_80 := 12.5
GRADE_PERIOD_100 := 10.0
GRADE_SIGNOFF_80 := $(BUILD)/signoff/$(DESIGN_TOP)
GRADE_SIGNOFF_100 := $(BUILD)/signoff/$(DESIGN_TOP)_fast
GRADE_PERIOD_NS := $(GRADE_PERIOD_$(CRX_GRADE))
GRADE_SIGNOFF_DIR := $(GRADE_SIGNOFF_$(CRX_GRADE))
GRADE_DIR := $(BUILD)/final/grade_$(CRX_GRADE)

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export MACRO_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
export TRACKS_TCL := $(PLATFORM_DIR)/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# The srams' typical views limit address and mask slew to 0.04 ns, the edge of their
# tables, which no cell meets and which stops slew repair, and leave data, select and write
# enable at the library default of 0.5 ns, beyond the tables too. The flow reads copies that
# hold every input pin of both ports to 0.15 ns, about what a driver beside the pin reaches
# at ss, so that repair places a driver at each pin; scripts/macro_slew.tcl reports what
# each reaches. The build stops unless all seven pin groups of each view get the limit.
SRAM_PIN_SLEW := 0.15
VIEWS := $(BUILD)/views
export MACRO_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)

SRAM_VIEW_EDIT := -e 's/max_transition *: *0\.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/' \
    -e '/^ *\(bus(din0)\|pin(csb[01])\|pin(web0)\) *{/a\        max_transition : $(SRAM_PIN_SLEW) ;'

$(VIEWS)/lib_edit.sha: FORCE
	$(call hash_inputs,/dev/null,$(subst ',,$(SRAM_VIEW_EDIT)))

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib $(VIEWS)/lib_edit.sha
	@mkdir -p $(@D)
	sed $(SRAM_VIEW_EDIT) $< > $@.new
	test $$(grep -c 'max_transition : $(SRAM_PIN_SLEW) ;' $@.new) -eq 7
	mv $@.new $@

# The srams' LEFs give no antenna values, so the router would leave their input nets
# unguarded; every stage reads copies that give each input pin a gate area.
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

include tools/tools.mk
include tools/equiv.mk

# A stage reruns when the content of its inputs changes: each keeps a hash of them,
# rewritten only when it differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan macros pins tapcell pdn scan place report check-floorplan clean-flow \
	stitch cts cts_repair global_route antenna detailed_route fill final gds picture \
	clock-checks clean-route
FORCE:

# synthesis
SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(RTL_FILES) $(RTL_DEFINES) $(SYNTH_GRADE) $(DONT_USE_CELLS) $(SLOW_LIB))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	CRX_GRADE=$(SYNTH_GRADE) $(call run_synthesis,$(SYNTH_DIR))

synth: $(SYNTH_NETLIST)

# layout stages, each reading the database of the one before
LAYOUT_COMMON := flow/setup.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(MACRO_LIBS)

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(3) $(LAYOUT_COMMON) FORCE
	$$(call hash_inputs,$(2) flow/$(1).tcl $(3) $(LAYOUT_COMMON),$(1))

$(BUILD)/$(1)/$(DESIGN_TOP).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(BUILD)/$(1) CRX_GRADE=$(LAYOUT_GRADE) $$(call run_stage,$(1),$(BUILD)/$(1))

$(1): $(BUILD)/$(1)/$(DESIGN_TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(MACRO_LEFS)))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,pins,$(BUILD)/macros/$(DESIGN_TOP).odb,flow/pin_positions.tsv flow/pin_generator.tcl flow/pin_order.cfg))
$(eval $(call layout_stage,tapcell,$(BUILD)/pins/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/tapcell/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,scan_replace,$(BUILD)/pdn/$(DESIGN_TOP).odb,))
$(eval $(call layout_stage,place,$(BUILD)/scan_replace/$(DESIGN_TOP).odb,flow/fanout_trees.tcl))
scan: scan_replace

# timing at ss in func mode, utilization and a picture of the placed design
REPORT_DIR := $(BUILD)/report
$(REPORT_DIR)/inputs.sha: $(BUILD)/place/$(DESIGN_TOP).odb flow/report.tcl flow/picture.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$(BUILD)/place/$(DESIGN_TOP).odb flow/report.tcl flow/picture.tcl $(LAYOUT_COMMON),report)

$(REPORT_DIR)/timing.rpt: $(REPORT_DIR)/inputs.sha
	STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).odb STAGE_OUTPUT=$(REPORT_DIR) CRX_GRADE=$(LAYOUT_GRADE) $(call run_stage,report,$(REPORT_DIR))
	STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).def STAGE_OUTPUT=$(REPORT_DIR) $(call run_picture,picture,$(REPORT_DIR))

report: $(REPORT_DIR)/timing.rpt

# scan chains, stitched by location once the cells are placed; without the stitch
# script the placed database passes through unchanged
STITCH_SCRIPT := $(wildcard flow/scan_stitch.tcl)
STITCH_DIR := $(BUILD)/stitch
$(STITCH_DIR)/inputs.sha: $(BUILD)/place/$(DESIGN_TOP).odb $(STITCH_SCRIPT) $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$(BUILD)/place/$(DESIGN_TOP).odb $(STITCH_SCRIPT) $(LAYOUT_COMMON),stitch $(STITCH_SCRIPT))

$(STITCH_DIR)/$(DESIGN_TOP).odb: $(STITCH_DIR)/inputs.sha
ifneq ($(STITCH_SCRIPT),)
	STAGE_INPUT=$(BUILD)/place/$(DESIGN_TOP).odb STAGE_OUTPUT=$(STITCH_DIR) CRX_GRADE=$(LAYOUT_GRADE) $(call run_stage,scan_stitch,$(STITCH_DIR))
else
	cp $(BUILD)/place/$(DESIGN_TOP).odb $(BUILD)/place/$(DESIGN_TOP).def $(STITCH_DIR)/
endif

stitch: $(STITCH_DIR)/$(DESIGN_TOP).odb

# clock trees, repair, routing and fill; from here on every stage times ss and ff
ROUTE_COMMON := flow/corners.tcl flow/stage_report.tcl

$(eval $(call layout_stage,cts,$(STITCH_DIR)/$(DESIGN_TOP).odb,$(ROUTE_COMMON) flow/sram_trunk.tcl))
$(eval $(call layout_stage,cts_repair,$(BUILD)/cts/$(DESIGN_TOP).odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,global_route,$(BUILD)/cts_repair/$(DESIGN_TOP).odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,antenna,$(BUILD)/global_route/$(DESIGN_TOP).odb,$(ROUTE_COMMON) $(MACRO_LEFS)))
$(eval $(call layout_stage,detailed_route,$(BUILD)/antenna/$(DESIGN_TOP).odb,$(ROUTE_COMMON) $(ROUTED_REPAIR)))
$(eval $(call layout_stage,fill,$(BUILD)/detailed_route/$(DESIGN_TOP).odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,final,$(BUILD)/fill/$(DESIGN_TOP).odb,$(ROUTE_COMMON)))

# layout stream: the cells' and srams' own layouts merged under the routed DEF
GDS_DIR := $(BUILD)/gds
GDS_INPUTS := $(BUILD)/final/$(DESIGN_TOP).def flow/gds.py
$(GDS_DIR)/inputs.sha: $(BUILD)/final/$(DESIGN_TOP).odb $(GDS_INPUTS) FORCE
	$(call hash_inputs,$(GDS_INPUTS),gds)

$(GDS_DIR)/$(DESIGN_TOP).gds: $(GDS_DIR)/inputs.sha
	$(call run_stream,flow/gds.py,$(BUILD)/final/$(DESIGN_TOP).def,$@)

gds: $(GDS_DIR)/$(DESIGN_TOP).gds

# picture of the routed layout
PICTURE_INPUTS := $(BUILD)/final/$(DESIGN_TOP).def flow/routed_picture.tcl
$(REPORT_DIR)/routed.sha: $(PICTURE_INPUTS) FORCE
	$(call hash_inputs,$(PICTURE_INPUTS),routed picture)

$(REPORT_DIR)/routed.png: $(REPORT_DIR)/routed.sha
	STAGE_INPUT=$(BUILD)/final/$(DESIGN_TOP).def STAGE_OUTPUT=$(REPORT_DIR) $(call run_picture,routed_picture,$(REPORT_DIR))

picture: $(REPORT_DIR)/routed.png

# clock insertion, skew and crossing arrivals, one corner a session, on the database of
# CLOCK_STAGE (cts_repair by default, final once routed), and the pulse widths at each
# grade. A routed layout is timed on the sign-off SPEF of each corner from the grade's
# sign-off run, and the checks fail without it; earlier stages take the placement or
# global-route estimate.
CLOCK_STAGE ?= cts_repair
CLOCK_CHECKS := $(foreach check,clock_insertion crossing_arrival,$(foreach corner,ss ff,$(check)-$(corner)))
PULSE_CHECKS := $(foreach corner,ss ff,pulse_width-$(corner))
PULSE_DIR := $(BUILD)/$(CLOCK_STAGE)/grade_$(CRX_GRADE)
CLOCK_SPEF_DIR ?= $(if $(filter final,$(CLOCK_STAGE)),$(GRADE_SIGNOFF_DIR)/parasitics)

$(CLOCK_CHECKS): $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb
	CHECK_INPUT=$< CHECK_CORNER=$(lastword $(subst -, ,$@)) CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    $(call run_check,scripts/$(firstword $(subst -, ,$@)).tcl,$(BUILD)/$(CLOCK_STAGE)/$@.txt)

$(PULSE_CHECKS): $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb
	@mkdir -p $(PULSE_DIR)
	CHECK_INPUT=$< CHECK_CORNER=$(lastword $(subst -, ,$@)) CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    $(call run_check,scripts/pulse_width.tcl,$(PULSE_DIR)/$@.txt)

.PHONY: $(CLOCK_CHECKS) $(PULSE_CHECKS) pulse-widths
pulse-widths: $(PULSE_CHECKS)

clock-checks:
	status=0; \
	    $(MAKE) -k $(CLOCK_CHECKS) || status=1; \
	    for grade in $(GRADES); do $(MAKE) -k pulse-widths CRX_GRADE=$$grade || status=1; done; \
	    exit $$status

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/$(DESIGN_TOP).odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN_TOP).def \
	    --placed $(BUILD)/place/$(DESIGN_TOP).def --lef $(CELL_LEF) $(MACRO_LEFS) --liberty $(SLOW_LIB) \
	    --settings $(FLOW_SETTINGS)

clean-flow: clean-route
	rm -rf $(SYNTH_DIR) $(VIEWS) $(addprefix $(BUILD)/,floorplan macros pins tapcell pdn scan_replace place report)

clean-route:
	rm -rf $(addprefix $(BUILD)/,stitch cts cts_repair global_route antenna detailed_route fill final gds)

# the sign-off command: crx times the 80 MHz grade and crx_fast the 100 MHz grade, whose
# design description has clk_core at 10 ns
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
FAST_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_fast.toml
FAST_DESIGN := $(BUILD)/grades/design_100.json
GRADE_CONFIG_80 := $(SIGNOFF_CONFIG)
GRADE_CONFIG_100 := $(FAST_SIGNOFF_CONFIG)

$(FAST_DESIGN): design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    [c.update(period_ns=$(GRADE_PERIOD_100), target_ns=$(GRADE_PERIOD_100)) for c in d["clocks"] if c["port"] == "clk_core"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_OPTIONS ?= --release

.PHONY: bench mutants early signoff own-checks grade-checks ci ci-function ci-function-100 ci-flow ci-equiv divider-sim \
	divider-sim-netlist xprop scan-flush scan-flush-final final-equiv powerup sram-idle extra-runs doc-picture \
	$(foreach grade,$(GRADES),signoff-$(grade) early-$(grade))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(SIGNOFF_JOBS)

# constraints and taps on the stitched placement, at each grade
early: $(foreach grade,$(GRADES),early-$(grade))

$(foreach grade,$(GRADES),early-$(grade)): early-%: stitch $(FAST_DESIGN)
	signoff run $(GRADE_CONFIG_$*) --early $(STITCH_DIR)/$(DESIGN_TOP).def --out $(BUILD)/signoff/early-$* -j $(SIGNOFF_JOBS)

# one grade's whole sign-off, with the release bars unless SIGNOFF_OPTIONS says otherwise
$(foreach grade,$(GRADES),signoff-$(grade)): signoff-%: gds $(FAST_DESIGN)
	signoff run $(GRADE_CONFIG_$*) $(SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS)

# Both grades' sign-off of crx, one after the other, and the project's own checks on its
# layout, then crx_deep's layout, sign-off and own checks; every part runs before the
# verdict of any stops make.
signoff: gds $(FAST_DESIGN)
	status=0; \
	    for grade in $(GRADES); do $(MAKE) signoff-$$grade || status=1; done; \
	    $(MAKE) own-checks || status=1; \
	    $(MAKE) deep-signoff || status=1; \
	    $(MAKE) deep-own-checks || status=1; \
	    exit $$status

# The project's own checks on the routed layout. The checks that no grade changes run
# once; the reports, pulse widths and power run at each grade, against that grade's
# sign-off run. The views hold a hand-off SDC of each grade. The gate-level runs with
# delays take the layout's grade, 10 ns, which leaves the least time around each edge.
# Every part runs before a miss of any stops make.
own-checks:
	status=0; \
	    $(MAKE) -k check-floorplan ci-equiv final-equiv divider-sim divider-sim-netlist xprop scan-flush \
	        scan-flush-final powerup sram-idle reset-arcs-held-bad reset-arcs-held-late \
	        reset-arcs-held-early-bad || status=1; \
	    $(MAKE) -k clock-checks CLOCK_STAGE=final || status=1; \
	    for grade in $(GRADES); do $(MAKE) -k grade-checks CRX_GRADE=$$grade || status=1; done; \
	    $(MAKE) -k views check-views lef-compare density || status=1; \
	    $(MAKE) -k -j 2 gatesim-sdf reset-window CRX_GRADE=$(LAYOUT_GRADE) || status=1; \
	    $(MAKE) counter-window CRX_GRADE=$(LAYOUT_GRADE) || status=1; \
	    exit $$status

# own simulations
divider-sim:
	$(call run_simulation_make,tests/clocking,run)

# the same divider edges on the routed netlist
divider-sim-netlist: $(BUILD)/final/$(DESIGN_TOP).odb
	$(call run_simulation_make,tests/clocking,run-netlist NETLIST=$(abspath $(BUILD))/final/$(DESIGN_TOP).v)

xprop:
	$(call run_simulation_make,tests/xprop,run)
	$(call run_simulation_make,tests/xprop,run-without-sync)

scan-flush: stitch
	$(call run_simulation_make,tests/scan,run NETLIST=$(abspath $(STITCH_DIR))/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(STITCH_DIR))/chains.txt WORK=$(abspath $(BUILD))/scan/flush)

# the same chains through the routed netlist, with its hold buffers and spare cells
scan-flush-final: stitch $(BUILD)/final/$(DESIGN_TOP).odb
	$(call run_simulation_make,tests/scan,run NETLIST=$(abspath $(BUILD))/final/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(STITCH_DIR))/chains.txt WORK=$(abspath $(BUILD))/scan/flush-final)

# the bench's runs with a monitor in each SRAM model: no port is left selected with its
# clock stopped, and wrappers that stop the clock right after an access are seen to fail
sram-idle:
	$(MAKE) -C tests/sram_idle run run-without-edge BUILD=$(abspath $(BUILD))/sram_idle

# the bench's powerup run from ten start states, with the resets low from time zero
powerup:
	$(MAKE) -C tests/powerup run BUILD=$(abspath $(BUILD))/powerup

# the sign-off configuration's extra bench runs alone, which the function check of crx_deep
# in CI leaves out (deep-extra-runs)
extra-runs:
	$(MAKE) -C tests/extra_runs run BUILD=$(abspath $(BUILD))/extra_runs CONFIG=$(SIGNOFF_CONFIG)

# continuous integration: the function checks with coverage and mutants, the bench at
# 100 MHz, the flow through placement and scan stitching, the stitched netlist proved equal
# to the rtl, constraints and taps on the placed layout at each grade, the floorplan and
# scan targets, and crx_deep's bench, extra runs and flow to its early sign-off
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-function-100: $(FAST_DESIGN)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-function-100 -j $(SIGNOFF_JOBS)

ci-equiv: stitch
	$(MAKE) equiv EQUIV_NETLIST=$(STITCH_DIR)/$(DESIGN_TOP).v EQUIV_STAGES= EQUIV_REMOVED_PORTS= EQUIV_DIR=$(BUILD)/equiv-stitch

ci-flow: stitch check-floorplan ci-equiv early

# the routed netlist proved equal to the rtl
final-equiv: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final/$(DESIGN_TOP).v EQUIV_STAGES= EQUIV_DIR=$(BUILD)/equiv-final

ci: ci-function ci-function-100 ci-flow divider-sim xprop scan-flush powerup sram-idle deep-ci-function \
	deep-extra-runs deep-ci-flow

# the readme's picture: the routed layout, about 3.5 um a pixel
doc-picture: $(REPORT_DIR)/routed.png
	@mkdir -p doc/images
	cp $< doc/images/crx_layout.png

# timing reports, hand-off views and power of the routed layout
include scripts/reports.mk
include scripts/views.mk
include scripts/power.mk
include scripts/gatesim.mk

# one grade's reports and power, in GRADE_DIR; the includes above add their targets
grade-checks: $(GRADE_CHECKS)

# crx_deep, the derivative with the deeper store, and its own checks
include flow/deep.mk
include flow/deep_checks.mk
