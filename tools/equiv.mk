# equivalence of the synthesized netlist with the rtl: eqcheck
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real build folder and reads copies one folder below.
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_LIBS ?= $(SLOW_LIB) $(MACRO_LIBS)
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_GOLDEN_X ?= free
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 4
EQUIV_EMPTY :=
EQUIV_COMMA := ,
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_CLOSE := )

# a removed port leaves the header and becomes a wire; the router writes the header's last
# port on a line of its own, after the comma
EQUIV_PORT_EDITS = $(foreach port,$(EQUIV_REMOVED_PORTS), \
    -e '1,/;/s/\<$(port), *//' -e '1,/;/s/, *\<$(port)$(EQUIV_CLOSE)/$(EQUIV_CLOSE)/' \
    -e 's/^\( *\)output\(.*\)\<$(port);/\1wire\2$(port);/')

EQUIV_LAST_PORT_EDITS = $(foreach port,$(EQUIV_REMOVED_PORTS),-e 's/,[[:space:]]*\<$(port)$(EQUIV_CLOSE)/$(EQUIV_CLOSE)/')

.PHONY: equiv

$(EQUIV_DIR)/inputs.sha: $(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_LIBS) tools/equiv.mk tools/equiv_job.yaml FORCE
	$(call hash_inputs,$(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_LIBS) tools/equiv.mk tools/equiv_job.yaml,$(EQUIV_REMOVED_PORTS) $(EQUIV_GOLDEN_X) $(EQUIV_STAGES) $(RTL_DEFINES))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix -D ,$(RTL_DEFINES)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	$(if $(EQUIV_REMOVED_PORTS),sed $(EQUIV_PORT_EDITS) $(EQUIV_NETLIST) | sed -z $(EQUIV_LAST_PORT_EDITS),cat $(EQUIV_NETLIST)) > $(@D)/in/net.v
	$(if $(wildcard $(EQUIV_STAGES)),cp -r $(EQUIV_STAGES) $(@D)/in/stages)
	sed -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e 's|@LIBS@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,"%",$(realpath $(EQUIV_LIBS))))|' \
	    -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
	    -e 's|@HINTS@|$(if $(wildcard $(EQUIV_STAGES)),"in/stages")|' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/equiv_job.yaml > $(@D)/job.yaml
	$(call run_equivalence,$(realpath $(@D))/job.yaml) > $(abspath $(@D))/equiv.log 2>&1 \
	    || { tail -20 $(abspath $(@D))/equiv.log; exit 1; }
	touch $@

equiv: $(EQUIV_DIR)/equivalent
