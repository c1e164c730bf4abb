# The project's own checks on crx_deep's layout in $(DEEP), as own-checks runs them on crx's.
# The simulations compile the RTL and the bench with CRX_DEEP. The parts that read a
# sign-off run take crx_deep's own, at its one grade, and its abstract is held to crx's.
DEEP_GRADE := 80
DEEP_SIGNOFF_DIR := $(BUILD)/signoff/crx_deep
DEEP_LAYOUT_VARS := $(DEEP_VARS) GRADES=$(DEEP_GRADE) CRX_GRADE=$(DEEP_GRADE) CLOCK_STAGE=final \
    GRADE_SIGNOFF_$(DEEP_GRADE)=$(DEEP_SIGNOFF_DIR)

.PHONY: deep-own-checks deep-layout-checks deep-lef-compare

# Every part runs before a miss of any stops make.
deep-own-checks:
	status=0; \
	    $(MAKE) -k check-floorplan ci-equiv final-equiv divider-sim divider-sim-netlist xprop scan-flush \
	        scan-flush-final powerup sram-idle reset-arcs-held-bad reset-arcs-held-late \
	        reset-arcs-held-early-bad $(DEEP_VARS) || status=1; \
	    $(MAKE) deep-layout-checks || status=1; \
	    exit $$status

# the parts that read crx_deep's sign-off run: its parasitics, clock arrivals and timing
deep-layout-checks:
	status=0; \
	    $(MAKE) -k clock-checks $(DEEP_LAYOUT_VARS) || status=1; \
	    $(MAKE) -k grade-checks $(DEEP_LAYOUT_VARS) || status=1; \
	    $(MAKE) -k views check-views density $(DEEP_LAYOUT_VARS) || status=1; \
	    $(MAKE) deep-lef-compare || status=1; \
	    $(MAKE) -k -j 2 gatesim-sdf reset-window $(DEEP_LAYOUT_VARS) || status=1; \
	    $(MAKE) counter-window $(DEEP_LAYOUT_VARS) || status=1; \
	    exit $$status

# The outline differs from crx's, so the abstract is held to crx's own, made from crx's
# routed layout in the build folder, by pin names, directions, sides and order along each
# side, and not by size and shapes.
deep-lef-compare:
	@test -f $(VIEW_LAYOUT) || { echo "deep-lef-compare: crx's layout $(VIEW_LAYOUT) is missing; run make final first"; exit 1; }
	$(MAKE) $(HANDOFF)/$(DESIGN_TOP).lef
	$(MAKE) $(DEEP)/handoff/$(DESIGN_TOP).lef $(DEEP_LAYOUT_VARS)
	python3 scripts/compare_lef.py --edges $(HANDOFF)/$(DESIGN_TOP).lef $(DEEP)/handoff/$(DESIGN_TOP).lef
