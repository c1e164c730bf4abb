# crx_compact (release 3.0): release 2.1's RTL, the patched copy of eco/eco2.mk,
# synthesized afresh and laid out on a smaller outline by the same stages as crx, with its
# own floorplan settings, in a build folder of its own. 'make compact-STAGE' runs any
# target of this Makefile for the derivative, such as compact-place or compact-gds.
COMPACT := $(BUILD)/compact
COMPACT_SETTINGS := flow/settings/crx_compact.tcl
COMPACT_SIGNOFF_CONFIG := signoff/crx_compact.toml
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/crx_compact
COMPACT_VARS := BUILD=$(COMPACT) FLOW_SETTINGS=$(COMPACT_SETTINGS) RTL_FILES="$(ECO2_RTL_FILES)" \
    SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG)

.PHONY: compact-signoff

compact-%: eco2-rtl
	$(MAKE) $* $(COMPACT_VARS)

# the sign-off command on the derivative's layout, with the release bars by default
COMPACT_SIGNOFF_OPTIONS ?= --release

compact-signoff: eco2-rtl compact-gds
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(COMPACT_SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS)

# the chains through the stitched and the routed netlist of the derivative, whose spare
# flops, the scan flops among them, stay outside the chains
.PHONY: compact-scan-flush compact-scan-flush-final compact-divider-sim-netlist compact-xprop compact-powerup \
    compact-sram-idle compact-own-checks compact-ci-flow

compact-scan-flush: compact-stitch
	$(call run_simulation_make,tests/scan,run NETLIST=$(abspath $(COMPACT))/stitch/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(COMPACT))/stitch/chains.txt WORK=$(abspath $(COMPACT))/scan/flush)

compact-scan-flush-final: compact-stitch compact-final
	$(call run_simulation_make,tests/scan,run NETLIST=$(abspath $(COMPACT))/final/$(DESIGN_TOP).v \
	    CHAINS=$(abspath $(COMPACT))/stitch/chains.txt WORK=$(abspath $(COMPACT))/scan/flush-final)

compact-divider-sim-netlist: compact-final
	$(call run_simulation_make,tests/clocking,run-netlist NETLIST=$(abspath $(COMPACT))/final/$(DESIGN_TOP).v)

# the RTL-level runs on the derivative's RTL, in its own folders
compact-xprop: eco2-rtl
	$(call run_simulation_make,tests/xprop,run RTL=$(abspath $(ECO2))/rtl)
	$(call run_simulation_make,tests/xprop,run-without-sync RTL=$(abspath $(ECO2))/rtl)

compact-powerup: eco2-rtl
	$(MAKE) -C tests/powerup run BUILD=$(abspath $(COMPACT))/powerup RTL=$(abspath $(ECO2))/rtl

compact-sram-idle: eco2-rtl
	$(MAKE) -C tests/sram_idle run run-without-edge BUILD=$(abspath $(COMPACT))/sram_idle RTL=$(abspath $(ECO2))/rtl

# The project's own checks on the derivative, as on release 2.1's layout: each part runs
# before a miss of another stops make. The clock checks, views and gate-level runs read the
# corner parasitics and clock arrivals of the derivative's sign-off run, the abstract is held
# to release 1.2's by pin names, directions, edges and order, and the counter-window runs
# must pass, since the fix is in the derivative's RTL.
COMPACT_LAYOUT := $(COMPACT_VARS) CLOCK_STAGE=final CLOCK_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics \
    VIEW_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics SIGNOFF_TIMING_DIR=$(COMPACT_SIGNOFF_DIR)/timing \
    GATESIM_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics GATESIM_REPORT=$(COMPACT_SIGNOFF_DIR)/report.json \
    RELEASE_1_2=$(BUILD)/release-1.2 LEF_COMPARE_OPTIONS=--edges

compact-own-checks: eco2-rtl compact-gds
	status=0; \
	    $(MAKE) -k check-floorplan ci-equiv final-equiv $(COMPACT_VARS) || status=1; \
	    $(MAKE) -k compact-scan-flush compact-scan-flush-final compact-divider-sim-netlist divider-sim \
	        compact-xprop compact-powerup compact-sram-idle || status=1; \
	    $(MAKE) compact-layout-checks || status=1; \
	    exit $$status

# the parts that read the sign-off run's parasitics and clock arrivals
.PHONY: compact-layout-checks
compact-layout-checks: eco2-rtl compact-gds
	status=0; \
	    $(MAKE) clock-checks $(COMPACT_LAYOUT) || status=1; \
	    $(MAKE) -k path-reports macro-slew named-risks interface-slack reset-trees reset-arcs $(COMPACT_LAYOUT) || status=1; \
	    $(MAKE) -k views check-views lef-compare density power $(COMPACT_LAYOUT) || status=1; \
	    $(MAKE) -k -j 2 gatesim-sdf reset-window eco2-window $(COMPACT_LAYOUT) || status=1; \
	    exit $$status

# CI: the derivative's flow through placement and scan stitching with its floorplan check,
# its early sign-off and the stitched netlist proved equal to its RTL
compact-ci-flow: eco2-rtl
	$(MAKE) ci-flow $(COMPACT_VARS)

# the readme's picture of the derivative
.PHONY: compact-doc-picture
compact-doc-picture: compact-picture
	@mkdir -p doc/images
	cp $(COMPACT)/report/routed.png doc/images/crx_compact_layout.png

# the derivative's pin shapes for the integration notes, from its routed DEF
.PHONY: compact-pin-table
compact-pin-table: compact-final
	python3 scripts/pin_table.py $(COMPACT)/final/$(DESIGN_TOP).def \
	    --source "crx_compact's routed DEF (make compact-pin-table)" --out doc/crx_compact_pins.tsv
