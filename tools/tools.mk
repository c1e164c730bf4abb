# synthesis: gatesyn
SYNTHESIS_TOOL := gatesyn
define run_synthesis
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# place and route: laypnr, which takes OpenROAD's Tcl
ROUTER_TOOL := laypnr
define run_stage
	$(ROUTER_TOOL) -exit -threads $(NUM_THREADS) flow/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
endef

# pictures: openroad, since the router draws none
PICTURE_TOOL := openroad
define run_picture
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init flow/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
endef

# simulation: poppy
SIMULATOR_TOOL := poppy
define run_simulation
	$(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3)
endef

# equivalence: eqcheck
EQUIVALENCE_TOOL := eqcheck
define run_equivalence
	cd $(dir $(1)) && $(EQUIVALENCE_TOOL) --config $(notdir $(1))
endef
