# crx_deep: crx with a store twice as deep (the define CRX_DEEP), laid out at 80 MHz by the
# same stages as crx, with its own floorplan settings, in a build folder of its own. 'make
# deep-STAGE' runs any target of this Makefile for it, such as deep-synth, deep-place or
# deep-gds.
DEEP := $(BUILD)/deep
DEEP_SETTINGS := flow/settings/crx_deep.tcl
DEEP_SIGNOFF_CONFIG := signoff/crx_deep.toml
DEEP_DESIGN := $(DEEP)/design.json

# Synthesis aims at 10 ns, as crx's does, which leaves its logic 2.5 ns for the wires of a
# die 1.8 times crx's; at 12.5 ns the estimate left 0.04 ns.
DEEP_VARS := BUILD=$(DEEP) FLOW_SETTINGS=$(DEEP_SETTINGS) RTL_DEFINES=CRX_DEEP SYNTH_GRADE=100 \
    LAYOUT_GRADE=80 SIGNOFF_CONFIG=$(DEEP_SIGNOFF_CONFIG)

.PHONY: deep-design deep-signoff

deep-%: $(DEEP_DESIGN)
	$(MAKE) $* $(DEEP_VARS)

# the sign-off's design description: crx's, with the define
deep-design: $(DEEP_DESIGN)

$(DEEP_DESIGN): design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["defines"] = ["CRX_DEEP"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# the sign-off command on the derivative's layout, with the release bars by default
DEEP_SIGNOFF_OPTIONS ?= --release

deep-signoff: deep-gds
	signoff run $(DEEP_SIGNOFF_CONFIG) $(DEEP_SIGNOFF_OPTIONS) -j $(SIGNOFF_JOBS)

# CI: crx_deep's bench, and its flow through placement and scan stitching with the
# floorplan check, the stitched netlist proved equal to its RTL and its early sign-off
.PHONY: deep-ci-function deep-ci-flow deep-early

deep-ci-function: $(DEEP_DESIGN)
	signoff run $(DEEP_SIGNOFF_CONFIG) --only lock,design,bench --out $(DEEP)/signoff/ci-function -j $(SIGNOFF_JOBS)

deep-early: $(DEEP_DESIGN)
	$(MAKE) stitch $(DEEP_VARS)
	signoff run $(DEEP_SIGNOFF_CONFIG) --early $(DEEP)/stitch/$(DESIGN_TOP).def --out $(DEEP)/signoff/early -j $(SIGNOFF_JOBS)

deep-ci-flow: $(DEEP_DESIGN)
	$(MAKE) stitch check-floorplan ci-equiv $(DEEP_VARS)
	$(MAKE) deep-early

# the readme's picture of crx_deep's routed layout
.PHONY: deep-doc-picture
deep-doc-picture: $(DEEP_DESIGN)
	$(MAKE) picture $(DEEP_VARS)
	@mkdir -p doc/images
	cp $(DEEP)/report/routed.png doc/images/crx_deep_layout.png

# crx_deep's pin shapes for the integration notes, from its routed DEF
.PHONY: deep-pin-table
deep-pin-table:
	$(MAKE) final $(DEEP_VARS)
	python3 scripts/pin_table.py $(DEEP)/final/$(DESIGN_TOP).def \
	    --source "crx_deep's routed DEF (make deep-pin-table)" --out doc/crx_deep_pins.tsv
