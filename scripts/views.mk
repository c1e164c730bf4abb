# hand-off views of the routed block
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
PYTHON_EXE ?= python3

# The timing views read the corner parasitics that sign-off extracted from the same
# layout, so that a top reads the block as sign-off timed it. On run 05's layout the
# router's own extraction put clock-to-output arcs up to 0.13 ns away from them at tt.
VIEW_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .def .v _pg.v _pins.csv) \
    $(addprefix $(HANDOFF)/,$(notdir $(SDC_FILES))) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef)

.PHONY: views check-views density clean-views
views: $(HANDOFF_FILES)

clean-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

# The views never run the flow: they take the layout that sign-off judged, and stop where
# the stream or the parasitics are older than the routed DEF.
VIEW_LAYOUT := $(BUILD)/final/$(DESIGN_TOP).def

define require_newer
	@test -f $(1) && test $(1) -nt $(VIEW_LAYOUT) || { echo "views: $(1) is missing or older than $(VIEW_LAYOUT); $(2)"; exit 1; }
endef

# layout, netlist and constraints as signed off; the stream is copied again only when it
# differs
$(HANDOFF)/$(DESIGN_TOP).gds: $(VIEW_LAYOUT) FORCE
	$(call require_newer,$(GDS_DIR)/$(DESIGN_TOP).gds,run make gds first)
	@mkdir -p $(@D)
	@cmp -s $(GDS_DIR)/$(DESIGN_TOP).gds $@ || cp -v $(GDS_DIR)/$(DESIGN_TOP).gds $@

$(HANDOFF)/$(DESIGN_TOP).def $(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP)_%.spef: $(VIEW_LAYOUT) FORCE
	$(call require_newer,$(VIEW_SPEF_DIR)/$*.spef,run sign-off on this layout first)
	@mkdir -p $(@D)
	@cmp -s $(VIEW_SPEF_DIR)/$*.spef $@ || cp -v $(VIEW_SPEF_DIR)/$*.spef $@

# abstract, netlist with supplies and pin table
$(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef $(HANDOFF)/$(DESIGN_TOP)_pg.v &: $(VIEW_LAYOUT) scripts/abstract_view.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	VIEW_INPUT=$(BUILD)/final/$(DESIGN_TOP).odb VIEW_ABSTRACT=$(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef VIEW_POWER_NETLIST=$(HANDOFF)/$(DESIGN_TOP)_pg.v \
	    $(call run_check,scripts/abstract_view.tcl,$(HANDOFF_WORK)/abstract_view.log)

$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef scripts/abstract.py
	python3 scripts/abstract.py lef --raw $< --open met5 --out $@

$(HANDOFF)/$(DESIGN_TOP)_pins.csv: $(VIEW_LAYOUT) scripts/abstract.py
	@mkdir -p $(@D)
	python3 scripts/abstract.py pins --def $< --out $@

# The timing views are written from the func constraints less set_driving_cell, which
# write_timing_model would count into every arc. The copy of the func file sources a copy
# of the common file without those lines; both edits must take, or the build stops.
$(HANDOFF_WORK)/views_common.sdc: constraints/crx_common.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@.new
	! grep -n 'set_driving_cell' $@.new
	mv $@.new $@

$(HANDOFF_WORK)/views_func.sdc: $(FUNC_SDC) $(HANDOFF_WORK)/views_common.sdc
	sed -e 's|^source constraints/crx_common.sdc$$|source $(HANDOFF_WORK)/views_common.sdc|' $< > $@.new
	grep -q '^source $(HANDOFF_WORK)/views_common.sdc$$' $@.new
	! grep -n 'set_driving_cell\|^source constraints/' $@.new
	mv $@.new $@

# one router session a corner
VIEW_SESSION = VIEW_CORNER=$* VIEW_INPUT=$(BUILD)/final/$(DESIGN_TOP).odb VIEW_SDC=$(HANDOFF_WORK)/views_func.sdc \
    VIEW_CELLS=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib VIEW_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$*.spef
VIEW_SESSION_INPUTS := $(VIEW_LAYOUT) $(HANDOFF_WORK)/views_func.sdc scripts/view_session.tcl $(MACRO_LIBS)

$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(HANDOFF)/$(DESIGN_TOP)_%.spef $(VIEW_SESSION_INPUTS) scripts/timing_view.tcl
	$(VIEW_SESSION) VIEW_OUTPUT=$@ $(call run_check,scripts/timing_view.tcl,$(HANDOFF_WORK)/timing_view_$*.log)

# each view read back and held to the layout, and its arcs to the block timed again
PORT_TIMING := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/port_timing_$(corner).tsv)

$(HANDOFF_WORK)/port_timing_%.tsv: $(HANDOFF)/$(DESIGN_TOP)_%.spef $(VIEW_SESSION_INPUTS) scripts/port_timing.tcl
	$(VIEW_SESSION) CHECK_OUTPUT=$@ $(call run_check,scripts/port_timing.tcl,$(HANDOFF_WORK)/port_timing_$*.log)

check-views: views $(PORT_TIMING)
	$(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF) --design $(DESIGN_TOP) --corners $(VIEW_CORNERS) \
	    --def $(VIEW_LAYOUT) --netlist $(BUILD)/final/$(DESIGN_TOP).v --gds $(GDS_DIR)/$(DESIGN_TOP).gds \
	    --constraints $(SDC_FILES) --timing $(PORT_TIMING)

# metal density of the merged layout
density: $(HANDOFF)/$(DESIGN_TOP).gds
	$(PYTHON_EXE) scripts/density.py --gds $< --threads $(NUM_THREADS)
