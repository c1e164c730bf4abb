# Functional ECO 1: resets that assert at any phase of their clock (crx design review,
# ECO-1). Release 1.1's RTL and layout stay as they are; the RTL patch is applied to a copy,
# synthesized as the reference, and the ECO stages edit release 1.1's routed database.
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := eco/eco1_rtl.patch
ECO1_BASE_RTL := $(RTL_FILES)
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1)/rtl/%,$(ECO1_BASE_RTL))
ECO1_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco1.toml

.PHONY: eco1-rtl eco1-synth eco1-edits eco1 eco1-route eco1-final eco1-gds eco1-equiv eco1-bench

# patched copy of the rtl, and the design description that names it
$(ECO1)/rtl/inputs.sha: $(ECO1_BASE_RTL) $(ECO1_PATCHES) design.json FORCE
	$(call hash_inputs,$(ECO1_BASE_RTL) $(ECO1_PATCHES) design.json,eco1 rtl)

$(ECO1)/rtl/patched: $(ECO1)/rtl/inputs.sha
	rm -rf $(ECO1)/rtl.new && mkdir -p $(ECO1)/rtl.new
	cp $(ECO1_BASE_RTL) $(ECO1)/rtl.new/
	for patch in $(ECO1_PATCHES); do patch -s -p2 -d $(ECO1)/rtl.new < $$patch || exit 1; done
	sed 's#"rtl/#"$(ECO1)/rtl/#' design.json > $(ECO1)/rtl.new/design.json
	mv $(ECO1)/rtl/inputs.sha $(ECO1)/rtl.new/ && rm -rf $(ECO1)/rtl && mv $(ECO1)/rtl.new $(ECO1)/rtl
	cp $(ECO1)/rtl/design.json $(ECO1)/design.json
	touch $@

eco1-rtl: $(ECO1)/rtl/patched

# the reference: the patched rtl synthesized as release 1.1's was
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_SYNTH_INPUTS := $(ECO1)/rtl/patched tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(ECO1_RTL_FILES) $(filter-out $(ECO1)/rtl/patched,$(ECO1_SYNTH_INPUTS)),$(DONT_USE_CELLS) $(SLOW_LIB))

$(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v: export RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v: export SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v: export SYNTH_STAGES := $(ECO1_SYNTH_DIR)/stages
$(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v: $(ECO1_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(ECO1_SYNTH_DIR))

eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v

# The edits: the changed registers' input cones copied from the reference. The write
# pointers take the commit flop in place of the push, the FIFO storage's enables are
# driven anew at the root of their buffer trees, the commit flops and the core reset's
# synchronizer are added, the slave's address and write flag lose their reset, and the
# register file and the FIFOs' clk_core sides move to the new core reset of the host.
ECO1_EDIT_DIR := $(ECO1)/edit
ECO1_EDIT_OPTIONS := --prefix eco1_ \
    --new 'u_host/u_(request|response)_fifo/write_commit' --new 'u_host/u_core_reset_sync/' \
    --pin 'u_host/u_(request|response)_fifo/write_(binary|gray)\[:D' \
    --root 'u_host/u_(request|response)_fifo/memory\[:DE' \
    --reset 'u_host/u_registers/|u_host/u_request_fifo/read_(request|run)\$$|u_host/u_response_fifo/write_(request|run)\$$' \
    --reset 'u_host/u_slave/(address\[|write\$$)'
ECO1_EDIT_INPUTS := $(BUILD)/final/$(DESIGN_TOP).v $(BUILD)/final/$(DESIGN_TOP).def \
    $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v flow/eco_cones.py eco/eco1.mk

$(ECO1_EDIT_DIR)/inputs.sha: $(ECO1_EDIT_INPUTS) FORCE
	$(call hash_inputs,$(ECO1_EDIT_INPUTS),$(subst ',,$(ECO1_EDIT_OPTIONS)))

$(ECO1_EDIT_DIR)/edits.tcl: $(ECO1_EDIT_DIR)/inputs.sha
	python3 flow/eco_cones.py --routed $(BUILD)/final/$(DESIGN_TOP).v --routed-def $(BUILD)/final/$(DESIGN_TOP).def \
	    --reference $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v --out $@ $(ECO1_EDIT_OPTIONS)

eco1-edits: $(ECO1_EDIT_DIR)/edits.tcl

# the ECO stages on release 1.1's routed database
ECO1_PLACE_INPUTS := $(BUILD)/final/$(DESIGN_TOP).odb $(ECO1_EDIT_DIR)/edits.tcl flow/eco1.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)

$(ECO1)/place/inputs.sha: $(ECO1_PLACE_INPUTS) FORCE
	$(call hash_inputs,$(ECO1_PLACE_INPUTS),eco1)

$(ECO1)/place/$(DESIGN_TOP).odb: $(ECO1)/place/inputs.sha
	ECO_EDITS=$(ECO1_EDIT_DIR)/edits.tcl STAGE_INPUT=$(BUILD)/final/$(DESIGN_TOP).odb STAGE_OUTPUT=$(ECO1)/place \
	    $(call run_stage,eco1,$(ECO1)/place)

eco1: $(ECO1)/place/$(DESIGN_TOP).odb

ECO1_ROUTE_INPUTS := $(ECO1)/place/$(DESIGN_TOP).odb flow/eco1_route.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)

$(ECO1)/route/inputs.sha: $(ECO1_ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(ECO1_ROUTE_INPUTS),eco1_route)

$(ECO1)/route/$(DESIGN_TOP).odb: $(ECO1)/route/inputs.sha
	STAGE_INPUT=$(ECO1)/place/$(DESIGN_TOP).odb STAGE_OUTPUT=$(ECO1)/route $(call run_stage,eco1_route,$(ECO1)/route)

eco1-route: $(ECO1)/route/$(DESIGN_TOP).odb

ECO1_FINAL_INPUTS := $(ECO1)/route/$(DESIGN_TOP).odb flow/final.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)

$(ECO1)/final/inputs.sha: $(ECO1_FINAL_INPUTS) FORCE
	$(call hash_inputs,$(ECO1_FINAL_INPUTS),eco1 final)

$(ECO1)/final/$(DESIGN_TOP).odb: $(ECO1)/final/inputs.sha
	STAGE_INPUT=$(ECO1)/route/$(DESIGN_TOP).odb STAGE_OUTPUT=$(ECO1)/final $(call run_stage,final,$(ECO1)/final)

eco1-final: $(ECO1)/final/$(DESIGN_TOP).odb

$(ECO1)/gds/inputs.sha: $(ECO1)/final/$(DESIGN_TOP).odb flow/gds.py FORCE
	$(call hash_inputs,$(ECO1)/final/$(DESIGN_TOP).def flow/gds.py,eco1 gds)

$(ECO1)/gds/$(DESIGN_TOP).gds: $(ECO1)/gds/inputs.sha
	$(call run_stream,flow/gds.py,$(ECO1)/final/$(DESIGN_TOP).def,$@)

eco1-gds: $(ECO1)/gds/$(DESIGN_TOP).gds

# the routed ECO netlist proved equal to the patched rtl
eco1-equiv: $(ECO1)/final/$(DESIGN_TOP).odb
	$(MAKE) equiv RTL_FILES="$(ECO1_RTL_FILES)" EQUIV_NETLIST=$(ECO1)/final/$(DESIGN_TOP).v EQUIV_STAGES= \
	    EQUIV_DIR=$(ECO1)/equiv

# the sign-off command's function checks on the patched copy
eco1-bench: $(ECO1)/rtl/patched
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1-bench -j $(SIGNOFF_JOBS)

# The project's own checks on the ECO's layout, as on release 1.1's: each part runs before a
# miss of another stops make. The views, reports and gate-level runs read the corner
# parasitics and clock arrivals of the ECO's sign-off run.
ECO1_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN_TOP)_eco1
ECO1_LAYOUT := REPORT_STAGE=eco1/final CLOCK_STAGE=eco1/final \
    VIEW_DIR=$(ECO1)/final VIEW_GDS=$(ECO1)/gds/$(DESIGN_TOP).gds HANDOFF=$(ECO1)/handoff HANDOFF_WORK=$(ECO1)/handoff-work \
    VIEW_SPEF_DIR=$(ECO1_SIGNOFF_DIR)/parasitics SIGNOFF_TIMING_DIR=$(ECO1_SIGNOFF_DIR)/timing \
    GATESIM_DIR=$(ECO1)/gatesim GATESIM_LAYOUT=$(ECO1)/final GATESIM_SPEF_DIR=$(ECO1_SIGNOFF_DIR)/parasitics \
    GATESIM_REPORT=$(ECO1_SIGNOFF_DIR)/report.json

.PHONY: eco1-own-checks eco1-scan-flush eco1-xprop eco1-powerup eco1-views eco1-gatesim-sdf \
    eco1-reset-window eco1-reset-window-release-1.1

eco1-scan-flush: $(ECO1)/final/$(DESIGN_TOP).odb
	$(MAKE) -C tests/scan run SIM="$(abspath tools/simulate)" NETLIST=$(abspath $(ECO1))/final/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(STITCH_DIR))/chains.txt WORK=$(abspath $(ECO1))/scan/flush

eco1-xprop: $(ECO1)/rtl/patched
	$(call run_simulation_make,tests/xprop,run RTL=$(abspath $(ECO1))/rtl)
	$(call run_simulation_make,tests/xprop,run-without-sync RTL=$(abspath $(ECO1))/rtl)

eco1-powerup: $(ECO1)/rtl/patched
	$(MAKE) -C tests/powerup run BUILD=$(abspath $(ECO1))/powerup RTL=$(abspath $(ECO1))/rtl

eco1-views: $(ECO1)/gds/$(DESIGN_TOP).gds
	$(MAKE) -k views check-views density $(ECO1_LAYOUT)

eco1-gatesim-sdf: $(ECO1)/final/$(DESIGN_TOP).odb
	$(MAKE) -j 2 gatesim-ss gatesim-ff $(ECO1_LAYOUT)

# The reset-window runs at ss and ff: they must pass on the ECO's layout, and must fail on
# release 1.1's for the defect itself, a timing-check violation beyond the synchronizers'
# first stages, commit flops and first-pass clock gates or a partial outcome, and for
# nothing else.
ECO1_SDFS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ECO1)/gatesim/crx_$(corner).sdf)
RELEASE_SDFS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(GATESIM_DIR)/crx_$(corner).sdf)

eco1-reset-window: $(ECO1)/final/$(DESIGN_TOP).odb
	$(MAKE) $(ECO1_SDFS) $(ECO1_LAYOUT)
	$(call run_simulation_make,tests/reset_window,-k -j 2 run-ss run-ff NETLIST=$(abspath $(ECO1))/final/$(DESIGN_TOP).v \
	    SDF_SS=$(abspath $(word 1,$(ECO1_SDFS))) SDF_FF=$(abspath $(word 2,$(ECO1_SDFS))) \
	    REPORT=$(abspath $(ECO1_SIGNOFF_DIR))/report.json BUILD=$(abspath $(ECO1))/reset_window)

eco1-reset-window-release-1.1: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) $(RELEASE_SDFS)
	if $(call run_simulation_make,tests/reset_window,-k -j 2 run-ss run-ff BUILD=$(abspath $(BUILD))/reset_window); then \
	    echo "reset window: release 1.1 passed, so the run no longer shows the defect"; exit 1; fi
	for corner in ss ff; do \
	    grep -q "unexpected timing-check violations\|left a partial outcome" $(BUILD)/reset_window/$$corner/summary.txt \
	        || { echo "reset window: release 1.1 failed at $$corner for another cause"; exit 1; }; \
	    ! grep -q "exited \([02-9]\|1[0-9]\)\|no log\|has no time\|unreadable row\|no timing-check report\|no trial ran" \
	        $(BUILD)/reset_window/$$corner/summary.txt \
	        || { echo "reset window: a run on release 1.1 did not complete at $$corner"; exit 1; }; \
	done
	@echo "reset window: release 1.1 fails as expected at ss and ff"

eco1-own-checks: eco1-gds
	status=0; \
	    $(MAKE) eco1-equiv || status=1; \
	    $(MAKE) -k eco1-scan-flush eco1-xprop eco1-powerup || status=1; \
	    $(MAKE) clock-checks $(ECO1_LAYOUT) || status=1; \
	    $(MAKE) -k path-reports macro-slew named-risks interface-slack reset-trees $(ECO1_LAYOUT) || status=1; \
	    $(MAKE) -k -j 3 eco1-views eco1-gatesim-sdf eco1-reset-window eco1-reset-window-release-1.1 || status=1; \
	    exit $$status

# the readme's picture of the ECO's routed layout
$(ECO1)/report/routed.png: $(ECO1)/final/$(DESIGN_TOP).odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$(ECO1)/final/$(DESIGN_TOP).def STAGE_OUTPUT=$(@D) $(call run_picture,routed_picture,$(@D))

eco1-picture: $(ECO1)/report/routed.png
	@mkdir -p doc/images
	cp $< doc/images/crx_layout.png
