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

# the router's repair on routed wires, which the detailed-route stage sources
export ROUTED_REPAIR := tools/routed_repair.tcl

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

# clock checks: a router session that exits 1 on a miss; the table goes to the screen
# and to a file
define run_check
	$(ROUTER_TOOL) -exit -threads $(NUM_THREADS) $(1) > $(2) 2>&1; status=$$?; \
	    grep -v '^\(read \|generated-by\|\[INFO\|\[WARNING\)' $(2); exit $$status
endef

# layout stream: klayout in batch mode
STREAM_TOOL := klayout
define run_stream
	$(STREAM_TOOL) -zz -rd def_file=$(2) -rd gds_file=$(3) -r $(1) > $(dir $(3))stream.log 2>&1 || { tail -20 $(dir $(3))stream.log; exit 1; }
endef

# scan flush: the simulator compiles and runs the bench on the stitched netlist
define run_scan_flush
	$(MAKE) -C tests/scan run SIM="$(abspath tools/simulate)"
endef

# own benches in tests/: each folder's makefile takes the simulator command as SIM
define run_simulation_make
	$(MAKE) -C $(1) $(2) SIM="$(abspath tools/simulate)"
endef

# gate-level simulation with delays: the simulator's SDF annotation of the bench's dut,
# with the delay of the given kind (min, typ or max)
define sdf_annotation
-sdf $(1):crx_tb.dut=$(2)
endef

# the same for a bench of its own: the annotation of the instance at the given path, and a
# table of every timing-check violation (time in ps, instance, cell, check)
define sdf_annotation_at
-sdf $(1):$(2)=$(3) -tchk_report $(4)
endef

# the simulator's summary line of timing-check violations, whose group is the count
TIMING_CHECK_SUMMARY := \[tchk\] timing checks .*: ([0-9]+) violation
