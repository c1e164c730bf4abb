# hand-off views of the routed block
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
PYTHON_EXE ?= python3

# The timing views read the corner parasitics that sign-off extracted from the same
# layout, so that a top reads the block as sign-off timed it. On run 05's layout the
# router's own extraction put clock-to-output arcs up to 0.13 ns away from them at tt.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift

# One set of Liberty views serves both grades, written with the constraints of the
# layout's grade. Their setup, hold, clock-to-output and insertion arcs count from the
# clock pins and do not depend on the period. Only clk_core's minimum_period does, since it
# holds the setup uncertainty of 3% of the period: written with the 80 MHz constraints, the
# func view at ss differs in that line alone, 0.075 ns higher, and stays under 10 ns.
VIEW_GRADE := $(LAYOUT_GRADE)
VIEW_SPEF_DIR ?= $(GRADE_SIGNOFF_$(VIEW_GRADE))/parasitics

# the func models keep the names they were first handed off with
VIEW_LIBRARY_func := $(DESIGN_TOP)
VIEW_LIBRARY_shift := $(DESIGN_TOP)_shift

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .def .v _pg.v _pins.csv) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef \
        $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(VIEW_LIBRARY_$(mode))_$(corner).lib \
            $(foreach grade,$(GRADES),$(HANDOFF)/$(DESIGN_TOP)_$(mode)_$(grade)_$(corner).sdc)))

.PHONY: views check-views density clean-views
views: $(HANDOFF_FILES)
	@for file in $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF)/*)); do \
	    echo "views: removing $$file, which is no longer a hand-off view"; rm -f $$file; done

clean-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

# The views never run the flow: they take the layout that sign-off judged, and stop where
# the stream or the parasitics are older than the routed DEF.
VIEW_DIR ?= $(BUILD)/final
VIEW_GDS ?= $(GDS_DIR)/$(DESIGN_TOP).gds
VIEW_LAYOUT := $(VIEW_DIR)/$(DESIGN_TOP).def

define require_newer
	@test -f $(1) && test $(1) -nt $(VIEW_LAYOUT) || { echo "views: $(1) is missing or older than $(VIEW_LAYOUT); $(2)"; exit 1; }
endef

# layout and netlist as signed off; the stream is copied again only when it differs
$(HANDOFF)/$(DESIGN_TOP).gds: $(VIEW_LAYOUT) FORCE
	$(call require_newer,$(VIEW_GDS),run make gds first)
	@mkdir -p $(@D)
	@cmp -s $(VIEW_GDS) $@ || cp -v $(VIEW_GDS) $@

$(HANDOFF)/$(DESIGN_TOP).def $(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP)_%.spef: $(VIEW_LAYOUT) FORCE
	$(call require_newer,$(VIEW_SPEF_DIR)/$*.spef,run sign-off on this layout first)
	@mkdir -p $(@D)
	@cmp -s $(VIEW_SPEF_DIR)/$*.spef $@ || cp -v $(VIEW_SPEF_DIR)/$*.spef $@

# abstract, netlist with supplies and pin table
$(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef $(HANDOFF)/$(DESIGN_TOP)_pg.v &: $(VIEW_LAYOUT) scripts/abstract_view.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	VIEW_INPUT=$(VIEW_DIR)/$(DESIGN_TOP).odb VIEW_ABSTRACT=$(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef VIEW_POWER_NETLIST=$(HANDOFF)/$(DESIGN_TOP)_pg.v \
	    $(call run_check,scripts/abstract_view.tcl,$(HANDOFF_WORK)/abstract_view.log)

$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_WORK)/$(DESIGN_TOP)_abstract.lef scripts/abstract.py
	python3 scripts/abstract.py lef --raw $< --open met5 --out $@

$(HANDOFF)/$(DESIGN_TOP)_pins.csv: $(VIEW_LAYOUT) scripts/abstract.py
	@mkdir -p $(@D)
	python3 scripts/abstract.py pins --def $< --out $@

# The timing views are written from each mode's constraints less set_driving_cell, which
# write_timing_model would count into every arc. The copy of a mode's file sources a copy
# of the common file without those lines; both edits must take, or the build stops.
$(HANDOFF_WORK)/views_common.sdc: constraints/$(DESIGN_TOP)_common.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@.new
	! grep -n 'set_driving_cell' $@.new
	mv $@.new $@

$(HANDOFF_WORK)/views_%.sdc: constraints/$(DESIGN_TOP)_%.sdc $(HANDOFF_WORK)/views_common.sdc
	sed -e 's|^source constraints/$(DESIGN_TOP)_common.sdc$$|source $(HANDOFF_WORK)/views_common.sdc|' $< > $@.new
	grep -q '^source $(HANDOFF_WORK)/views_common.sdc$$' $@.new
	! grep -n 'set_driving_cell\|^source constraints/$(DESIGN_TOP)_common' $@.new
	mv $@.new $@

# The view sessions take the router's own timing settings from the tools folder, so that
# they time the block as sign-off does. Left to itself, the router takes two inputs of a
# gate that carry one signal as switching together, which sign-off does not, and its timing
# model does so over the whole cone of an input: record_ready's setup arc read 22 ps over
# the block at ss.
VIEW_TIMING_SETUP ?= tools/view_timing.tcl

$(VIEW_TIMING_SETUP):
	@echo "views: $@ is missing, which holds the router's settings for the view sessions"; exit 1

# one router session a mode, corner and grade
view_session = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) CRX_GRADE=$(4) VIEW_INPUT=$(VIEW_DIR)/$(DESIGN_TOP).odb \
    VIEW_CELLS=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib VIEW_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(2).spef \
    VIEW_TIMING_SETUP=$(VIEW_TIMING_SETUP)
VIEW_SESSION_INPUTS := $(VIEW_LAYOUT) scripts/view_session.tcl $(VIEW_TIMING_SETUP) $(MACRO_LIBS) \
    constraints/$(DESIGN_TOP)_grades.sdc

# The hand-off constraints are the repository's own as sign-off reads them, written again
# with plain numbers from the routed layout and the corner's sign-off parasitics. The same
# session gives the slack at each input port that the hand-off constraints are held to.
HANDOFF_SDC_INPUTS := $(VIEW_SESSION_INPUTS) constraints/$(DESIGN_TOP)_common.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl \
    scripts/handoff_sdc.tcl scripts/port_slack.tcl

# The check reads each hand-off SDC in a folder that holds copies of the hand-off netlist
# and SPEF only, with the kit's Liberty, as a top would read them.
KIT_MACRO_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

define mode_views
$(HANDOFF)/$(VIEW_LIBRARY_$(1))_%.lib: $(HANDOFF)/$(DESIGN_TOP)_%.spef $(HANDOFF_WORK)/views_$(1).sdc $(VIEW_SESSION_INPUTS) scripts/timing_view.tcl
	$$(call view_session,$(1),$$*,$(HANDOFF_WORK)/views_$(1).sdc,$(VIEW_GRADE)) VIEW_OUTPUT=$$@ \
	    $$(call run_check,scripts/timing_view.tcl,$(HANDOFF_WORK)/timing_view_$(1)_$$*.log)

$(HANDOFF_WORK)/port_timing_$(1)_%.tsv: $(HANDOFF)/$(DESIGN_TOP)_%.spef $(HANDOFF_WORK)/views_$(1).sdc $(VIEW_SESSION_INPUTS) scripts/port_timing.tcl
	$$(call view_session,$(1),$$*,$(HANDOFF_WORK)/views_$(1).sdc,$(VIEW_GRADE)) CHECK_OUTPUT=$$@ \
	    $$(call run_check,scripts/port_timing.tcl,$(HANDOFF_WORK)/port_timing_$(1)_$$*.log)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

# a mode's hand-off constraints at a grade, and the check of each
define grade_views
$(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2)_%.sdc $(HANDOFF_WORK)/constraints_$(1)_$(2)_%.sdc $(HANDOFF_WORK)/port_slack_$(1)_$(2)_%.tsv: \
        $(HANDOFF)/$(DESIGN_TOP)_%.spef constraints/$(DESIGN_TOP)_$(1).sdc $(HANDOFF_SDC_INPUTS)
	$$(call view_session,$(1),$$*,constraints/$(DESIGN_TOP)_$(1).sdc,$(2)) VIEW_OUTPUT=$(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2)_$$*.sdc \
	    VIEW_EFFECTIVE=$(HANDOFF_WORK)/constraints_$(1)_$(2)_$$*.sdc SLACK_OUTPUT=$(HANDOFF_WORK)/port_slack_$(1)_$(2)_$$*.tsv \
	    $$(call run_check,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/handoff_sdc_$(1)_$(2)_$$*.log)

$(HANDOFF_WORK)/sdc_check_$(1)_$(2)_%.tsv $(HANDOFF_WORK)/sdc_check_$(1)_$(2)_%.sdc: $(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2)_%.sdc \
        $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_%.spef $(KIT_MACRO_LIBS) $(VIEW_TIMING_SETUP) \
        scripts/handoff_timing.tcl scripts/port_slack.tcl
	rm -rf $(HANDOFF_WORK)/scratch_$(1)_$(2)_$$*
	mkdir -p $(HANDOFF_WORK)/scratch_$(1)_$(2)_$$*
	cp $(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2)_$$*.sdc $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_$$*.spef $(HANDOFF_WORK)/scratch_$(1)_$(2)_$$*/
	VIEW_MODE=$(1) VIEW_CORNER=$$* CHECK_DIR=$(abspath $(HANDOFF_WORK)/scratch_$(1)_$(2)_$$*) CHECK_SDC=$(DESIGN_TOP)_$(1)_$(2)_$$*.sdc \
	    CHECK_SPEF=$(DESIGN_TOP)_$$*.spef VIEW_CELLS=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib CHECK_MACROS="$(KIT_MACRO_LIBS)" \
	    VIEW_TIMING_SETUP=$(abspath $(VIEW_TIMING_SETUP)) \
	    CHECK_CONSTRAINTS=$(abspath $(HANDOFF_WORK)/sdc_check_$(1)_$(2)_$$*.sdc) SLACK_OUTPUT=$(abspath $(HANDOFF_WORK)/sdc_check_$(1)_$(2)_$$*.tsv) \
	    $$(call run_check,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/sdc_check_$(1)_$(2)_$$*.log)
	rm -rf $(HANDOFF_WORK)/scratch_$(1)_$(2)_$$*
endef
$(foreach mode,$(VIEW_MODES),$(foreach grade,$(GRADES),$(eval $(call grade_views,$(mode),$(grade)))))

# Each view read back and held to the layout, the models' arcs to the block timed again,
# and the block timed with each grade's hand-off SDC to the port slacks of the grade's
# sign-off run.
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
GRADE_VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach grade,$(GRADES),$(addprefix $(mode)_$(grade)_,$(VIEW_CORNERS))))
CHECK_VIEW_INPUTS := $(foreach case,$(VIEW_CASES),$(HANDOFF_WORK)/port_timing_$(case).tsv) \
    $(foreach case,$(GRADE_VIEW_CASES),$(HANDOFF_WORK)/port_slack_$(case).tsv $(HANDOFF_WORK)/sdc_check_$(case).tsv)

check-views: views $(CHECK_VIEW_INPUTS)
	$(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --design $(DESIGN_TOP) \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --libraries $(foreach mode,$(VIEW_MODES),$(VIEW_LIBRARY_$(mode))) \
	    --grades $(GRADES) --def $(VIEW_LAYOUT) --netlist $(VIEW_DIR)/$(DESIGN_TOP).v --gds $(VIEW_GDS) \
	    --constraints $(SDC_FILES) --signoff-timing $(foreach grade,$(GRADES),$(grade)=$(GRADE_SIGNOFF_$(grade))/timing)

# metal density of the merged layout
density: $(HANDOFF)/$(DESIGN_TOP).gds
	$(PYTHON_EXE) scripts/density.py --gds $< --threads $(NUM_THREADS)

# The block's outline, pins and pin order must stay those of release 1.2, so that the top
# takes the new views without a change. Release 1.2's abstract is built from its own
# commit, in a folder of its own, by a make that inherits none of this one's variables,
# since its own rtl list and settings differ.
RELEASE_1_2_COMMIT := 84e0cae
RELEASE_1_2_MAKE := env -u MAKEFLAGS -u MAKEOVERRIDES -u RTL_FILES -u RTL_DEFINES -u FLOW_SETTINGS \
    -u CRX_GRADE $(MAKE)
RELEASE_1_2 ?= $(BUILD)/release-1.2

$(RELEASE_1_2)/$(DESIGN_TOP).lef:
	rm -rf $(RELEASE_1_2)/src && mkdir -p $(RELEASE_1_2)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/src
	$(RELEASE_1_2_MAKE) -C $(RELEASE_1_2)/src eco1-gds BUILD=$(abspath $(RELEASE_1_2))/build > $(RELEASE_1_2)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_1_2)/build.log; exit 1; }
	$(RELEASE_1_2_MAKE) -C $(RELEASE_1_2)/src $(abspath $(RELEASE_1_2))/build/eco1/handoff/$(DESIGN_TOP).lef \
	    BUILD=$(abspath $(RELEASE_1_2))/build VIEW_DIR=$(abspath $(RELEASE_1_2))/build/eco1/final \
	    HANDOFF=$(abspath $(RELEASE_1_2))/build/eco1/handoff HANDOFF_WORK=$(abspath $(RELEASE_1_2))/build/eco1/handoff-work \
	    >> $(RELEASE_1_2)/build.log 2>&1 || { tail -20 $(RELEASE_1_2)/build.log; exit 1; }
	cp $(RELEASE_1_2)/build/eco1/handoff/$(DESIGN_TOP).lef $@

.PHONY: lef-compare
lef-compare: $(RELEASE_1_2)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef
	python3 scripts/compare_lef.py $^
