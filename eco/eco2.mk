# Metal-only ECO 2: counters that a reset cannot corrupt (design review, ECO-2). Release
# 2.0's RTL and layout stay as they are; the RTL patch is applied to a copy, synthesized as
# the reference, and the ECO stages wire spare cells into release 2.0's routed database.
ECO2 := $(BUILD)/eco2
ECO2_PATCHES := eco/eco2_rtl.patch
ECO2_BASE_RTL := rtl/crx_pkg.sv $(filter-out rtl/crx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2)/rtl/%,$(ECO2_BASE_RTL))
ECO2_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco2.toml
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN_TOP)_eco2

.PHONY: eco2-rtl eco2-synth eco2 eco2-route eco2-final eco2-gds eco2-equiv eco2-bench eco2-signoff

# patched copy of the rtl, and the design description that names it
$(ECO2)/rtl/inputs.sha: $(ECO2_BASE_RTL) $(ECO2_PATCHES) design.json FORCE
	$(call hash_inputs,$(ECO2_BASE_RTL) $(ECO2_PATCHES) design.json,eco2 rtl)

$(ECO2)/rtl/patched: $(ECO2)/rtl/inputs.sha
	rm -rf $(ECO2)/rtl.new && mkdir -p $(ECO2)/rtl.new
	cp $(ECO2_BASE_RTL) $(ECO2)/rtl.new/
	for patch in $(ECO2_PATCHES); do patch -s -p2 -d $(ECO2)/rtl.new < $$patch || exit 1; done
	sed 's#"rtl/#"$(ECO2)/rtl/#' design.json > $(ECO2)/rtl.new/design.json
	mv $(ECO2)/rtl/inputs.sha $(ECO2)/rtl.new/ && rm -rf $(ECO2)/rtl && mv $(ECO2)/rtl.new $(ECO2)/rtl
	cp $(ECO2)/rtl/design.json $(ECO2)/design.json
	touch $@

eco2-rtl: $(ECO2)/rtl/patched

# the reference: the patched rtl synthesized as release 2.0's was
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_SYNTH_INPUTS := $(ECO2)/rtl/patched tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS)

$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SYNTH_INPUTS) FORCE
	$(call hash_inputs,$(ECO2_RTL_FILES) $(filter-out $(ECO2)/rtl/patched,$(ECO2_SYNTH_INPUTS)),$(DONT_USE_CELLS) $(SLOW_LIB))

$(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v: export RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v: export SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v: export SYNTH_STAGES := $(ECO2_SYNTH_DIR)/stages
$(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v: $(ECO2_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(ECO2_SYNTH_DIR))

eco2-synth: $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v

# the ECO stages on release 2.0's routed database: the spare cells wired in on an
# incremental global route, the changed nets routed in detail, then extraction
define eco2_stage
$(ECO2)/$(1)/inputs.sha: $(2) flow/$(3).tcl $(LAYOUT_COMMON) $(ROUTE_COMMON) FORCE
	$$(call hash_inputs,$(2) flow/$(3).tcl $(LAYOUT_COMMON) $(ROUTE_COMMON),eco2 $(1))

$(ECO2)/$(1)/$(DESIGN_TOP).odb: $(ECO2)/$(1)/inputs.sha
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(ECO2)/$(1) $$(call run_stage,$(3),$(ECO2)/$(1))
endef

$(eval $(call eco2_stage,edit,$(BUILD)/final/$(DESIGN_TOP).odb,eco2))
$(eval $(call eco2_stage,route,$(ECO2)/edit/$(DESIGN_TOP).odb,eco2_route))
$(eval $(call eco2_stage,final,$(ECO2)/route/$(DESIGN_TOP).odb,final))

eco2: $(ECO2)/edit/$(DESIGN_TOP).odb
eco2-route: $(ECO2)/route/$(DESIGN_TOP).odb
eco2-final: $(ECO2)/final/$(DESIGN_TOP).odb

$(ECO2)/gds/inputs.sha: $(ECO2)/final/$(DESIGN_TOP).odb flow/gds.py FORCE
	$(call hash_inputs,$(ECO2)/final/$(DESIGN_TOP).def flow/gds.py,eco2 gds)

$(ECO2)/gds/$(DESIGN_TOP).gds: $(ECO2)/gds/inputs.sha
	$(call run_stream,flow/gds.py,$(ECO2)/final/$(DESIGN_TOP).def,$@)

eco2-gds: $(ECO2)/gds/$(DESIGN_TOP).gds

# The sign-off command on the ECO's layout, with the release bars by default, since its
# layout is the one handed off; and its function checks on the patched copy.
ECO2_SIGNOFF_OPTIONS ?= --release

eco2-signoff: eco2-rtl eco2-synth eco2-gds
	signoff run $(ECO2_SIGNOFF_CONFIG) $(ECO2_SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS)

eco2-bench: eco2-rtl
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2-bench -j $(SIGNOFF_JOBS)

# the routed ECO netlist proved equal to the patched rtl
eco2-equiv: eco2-rtl $(ECO2)/final/$(DESIGN_TOP).odb
	$(MAKE) equiv RTL_FILES="$(ECO2_RTL_FILES)" EQUIV_NETLIST=$(ECO2)/final/$(DESIGN_TOP).v EQUIV_STAGES= \
	    EQUIV_DIR=$(ECO2)/equiv

# The project's own checks on the ECO's layout, as on release 2.0's: each part runs before a
# miss of another stops make. The views, reports and gate-level runs read the corner
# parasitics and clock arrivals of the ECO's sign-off run.
ECO2_LAYOUT := REPORT_STAGE=eco2/final CLOCK_STAGE=eco2/final CLOCK_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics \
    VIEW_DIR=$(ECO2)/final VIEW_GDS=$(ECO2)/gds/$(DESIGN_TOP).gds HANDOFF=$(ECO2)/handoff HANDOFF_WORK=$(ECO2)/handoff-work \
    VIEW_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics SIGNOFF_TIMING_DIR=$(ECO2_SIGNOFF_DIR)/timing \
    GATESIM_DIR=$(ECO2)/gatesim GATESIM_LAYOUT=$(ECO2)/final GATESIM_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics \
    GATESIM_REPORT=$(ECO2_SIGNOFF_DIR)/report.json RESET_WINDOW_DIR=$(ECO2)/reset_window \
    ECO2_WINDOW_DIR=$(ECO2)/eco2_window

.PHONY: eco2-own-checks eco2-scan-flush eco2-xprop eco2-powerup eco2-sram-idle eco2-views eco2-gatesim-sdf \
    eco2-reset-window eco2-window-eco eco2-window-release-2.0 eco2-picture

# the same chains through the ECO's netlist: the spare flops are outside them
eco2-scan-flush: stitch $(ECO2)/final/$(DESIGN_TOP).odb
	$(call run_simulation_make,tests/scan,run NETLIST=$(abspath $(ECO2))/final/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(STITCH_DIR))/chains.txt WORK=$(abspath $(ECO2))/scan/flush)

eco2-xprop: eco2-rtl
	$(call run_simulation_make,tests/xprop,run RTL=$(abspath $(ECO2))/rtl)
	$(call run_simulation_make,tests/xprop,run-without-sync RTL=$(abspath $(ECO2))/rtl)

eco2-powerup: eco2-rtl
	$(MAKE) -C tests/powerup run BUILD=$(abspath $(ECO2))/powerup RTL=$(abspath $(ECO2))/rtl

eco2-sram-idle: eco2-rtl
	$(MAKE) -C tests/sram_idle run run-without-edge BUILD=$(abspath $(ECO2))/sram_idle RTL=$(abspath $(ECO2))/rtl

eco2-views: eco2-gds
	$(MAKE) -k views check-views lef-compare density $(ECO2_LAYOUT)

eco2-gatesim-sdf: eco2-final
	$(MAKE) -j 2 gatesim-ss gatesim-ff $(ECO2_LAYOUT)

eco2-reset-window: eco2-final
	$(MAKE) reset-window $(ECO2_LAYOUT)

# The counter-window runs must pass on the ECO's layout, and must fail on release 2.0's for
# the defect itself, a count outside the old one and one more or a timing-check violation
# on a counter flop, and for nothing else.
eco2-window-eco: eco2-final
	$(MAKE) eco2-window $(ECO2_LAYOUT)

eco2-window-release-2.0: $(BUILD)/final/$(DESIGN_TOP).odb
	if $(MAKE) eco2-window; then \
	    echo "counter window: release 2.0 passed, so the run no longer shows the defect"; exit 1; fi
	for corner in ss ff; do \
	    grep -q "trials left a counter or a read outside\|unexpected timing-check violations" \
	        $(BUILD)/eco2_window/$$corner/summary.txt \
	        || { echo "counter window: release 2.0 failed at $$corner for another cause"; exit 1; }; \
	    ! grep -q "exited \([02-9]\|1[0-9]\)\|no log\|unparsed\|unreadable\|no timing-check report\|no sweep line\|distinct offsets\|no trial ran\|calibration differs\|no list of flops\|may miss races" \
	        $(BUILD)/eco2_window/$$corner/summary.txt \
	        || { echo "counter window: a run on release 2.0 did not complete at $$corner"; exit 1; }; \
	done
	@echo "counter window: release 2.0 fails as expected at ss and ff"

eco2-own-checks: eco2-gds
	status=0; \
	    $(MAKE) eco2-equiv || status=1; \
	    $(MAKE) -k eco2-scan-flush eco2-xprop eco2-powerup eco2-sram-idle || status=1; \
	    $(MAKE) clock-checks $(ECO2_LAYOUT) || status=1; \
	    $(MAKE) -k path-reports macro-slew named-risks interface-slack reset-trees reset-arcs $(ECO2_LAYOUT) || status=1; \
	    $(MAKE) -k eco2-views || status=1; \
	    $(MAKE) -k -j 2 gatesim-sdf reset-window $(ECO2_LAYOUT) || status=1; \
	    $(MAKE) -k eco2-window-eco eco2-window-release-2.0 || status=1; \
	    exit $$status

# the readme's picture of the ECO's routed layout
$(ECO2)/report/routed.png: $(ECO2)/final/$(DESIGN_TOP).odb flow/routed_picture.tcl
	@mkdir -p $(@D)
	STAGE_INPUT=$(ECO2)/final/$(DESIGN_TOP).def STAGE_OUTPUT=$(@D) $(call run_picture,routed_picture,$(@D))

eco2-picture: $(ECO2)/report/routed.png
	@mkdir -p doc/images
	cp $< doc/images/crx_layout.png
