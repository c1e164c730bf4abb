# Decoding statistics of the second pass on the RTL, run by hand. The bench drives the
# second pass and the bit decoder from a store model; quality.py makes the packets, runs
# PARTS copies of the bench and fails when a packet decodes wrong. RTL_DEFINES names the
# RTL's configuration defines (CRX_DEEP), none for crx.
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/demapper_quality
JOBS ?= 4
PARTS ?= 4
RUN_OPTIONS ?=

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SOURCES := \
  $(CELLS)/primitives.v \
  $(CELLS)/sky130_fd_sc_hd.v \
  $(RTL)/crx_pkg.sv \
  $(RTL)/crx_clock_gate.sv \
  $(RTL)/crx_demapper.sv \
  $(RTL)/crx_second_pass.sv \
  $(RTL)/crx_viterbi.sv \
  $(RTL)/crx_packet_decoder.sv \
  $(RTL)/crx_bit_decoder.sv \
  tb_demapper_quality.sv

BENCH := $(BUILD)/obj/tb_demapper_quality

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  $(addprefix -D,$(RTL_DEFINES))

RUN := python3 quality.py --bench $(BENCH) --parts $(PARTS)

.PHONY: build run decoding table tracker FORCE

build: $(BENCH)

$(BUILD)/defines: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_DEFINES)' | cmp -s - $@ || echo '$(RTL_DEFINES)' > $@

$(BENCH): $(SOURCES) $(BUILD)/defines
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_demapper_quality --Mdir $(BUILD)/obj \
	    -o tb_demapper_quality -j $(JOBS) $(SOURCES) > $(BUILD)/build.log 2>&1 \
	    || { tail -20 $(BUILD)/build.log; exit 1; }

# one run with the options in RUN_OPTIONS
run: $(BENCH)
	$(RUN) --work $(BUILD)/run $(RUN_OPTIONS)

# Noiseless packets, S=2 with 200 to 255 octets and S=8 of 255, offsets within +-30 kHz.
# Word 0 and the estimates come from the first-pass model at a sample phase of 0.18 to 0.26
# or uniform, or word 0 is placed 0.12 to 1.22 samples after the CI with exact estimates.
DECODING_RUNS := s2-window s2-uniform s2-range s2-range-early s2-range-late s8-longest
OPTIONS_s2-window := --packets 640 --delta-min 0.18 --delta-max 0.26 --seed 11
OPTIONS_s2-uniform := --packets 640 --seed 12
OPTIONS_s2-range := --packets 640 --start inject --word-min 0.12 --word-max 1.22 --seed 13
OPTIONS_s2-range-early := --packets 640 --start inject --word-min 0.12 --word-max 0.32 --seed 14
OPTIONS_s2-range-late := --packets 640 --start inject --word-min 1.02 --word-max 1.22 --seed 15
OPTIONS_s8-longest := --scheme 8 --packets 96 --length-min 255 --length-max 255 --seed 16

# The specification's Measured quality: 3.5 degrees of white phase noise, a walk of 0.2,
# lengths 0 to 255, estimate errors uniform within +-ferr and +-perr, word 0 placed
# 0.12 to 1.22 ("first pass"), -0.5 to 0.5 ("nearest") or -0.88 to 2.22 ("stress")
# samples after the CI.
NOISE := --white-degrees 3.5 --walk 0.2 --length-min 0 --length-max 255 --start inject
FIRST_PASS := --word-min 0.12 --word-max 1.22
NEAREST := --word-min -0.5 --word-max 0.5
STRESS := --word-min -0.88 --word-max 2.22
TABLE_RUNS := s2-first-pass-07 s2-first-pass-03 s2-nearest s2-stress s8-first-pass s8-nearest s8-stress
OPTIONS_s2-first-pass-07 := $(NOISE) $(FIRST_PASS) --frequency-error 0.7 --phase-error 30 --packets 400 --seed 61
OPTIONS_s2-first-pass-03 := $(NOISE) $(FIRST_PASS) --frequency-error 0.3 --phase-error 20 --packets 400 --seed 62
OPTIONS_s2-nearest := $(NOISE) $(NEAREST) --frequency-error 0.7 --phase-error 30 --packets 400 --seed 63
OPTIONS_s2-stress := $(NOISE) $(STRESS) --frequency-error 1.0 --phase-error 45 --packets 300 --seed 64
OPTIONS_s8-first-pass := $(NOISE) $(FIRST_PASS) --scheme 8 --frequency-error 0.7 --phase-error 30 --packets 300 --seed 65
OPTIONS_s8-nearest := $(NOISE) $(NEAREST) --scheme 8 --frequency-error 0.7 --phase-error 30 --packets 300 --seed 66
OPTIONS_s8-stress := $(NOISE) $(STRESS) --scheme 8 --frequency-error 1.0 --phase-error 45 --packets 240 --seed 67

run-%: $(BENCH)
	@mkdir -p $(BUILD)/runs
	$(RUN) --work $(BUILD)/runs/$* --list $(BUILD)/runs/$*.list $(OPTIONS_$*) | tee $(BUILD)/runs/$*.txt
	@tail -1 $(BUILD)/runs/$*.txt | grep -qx PASS

# every run goes on after another's failure; the target fails if any failed
decoding table: $(BENCH)
	@status=0; for name in $(if $(filter decoding,$@),$(DECODING_RUNS),$(TABLE_RUNS)); do \
	    $(MAKE) --no-print-directory run-$$name || status=1; \
	done; \
	for name in $(if $(filter decoding,$@),$(DECODING_RUNS),$(TABLE_RUNS)); do \
	    echo "$$name: $$(grep '^S=' $(BUILD)/runs/$$name.txt 2>/dev/null || echo 'no result')"; \
	done; exit $$status

# the tracker's input against word start: S=8 and S=2 with exact estimates and no noise,
# and the header words of S=2 packets with estimate errors as large as the first pass's
tracker: $(BENCH)
	python3 tracker.py --bench $(BENCH) --work $(BUILD)/tracker/exact-s8 --scheme 8 --length-min 20 \
	    --length-max 20
	python3 tracker.py --bench $(BENCH) --work $(BUILD)/tracker/exact-s2 --length-min 10 --length-max 10
	python3 tracker.py --bench $(BENCH) --work $(BUILD)/tracker/first-pass --first 0.1 --last 1.2 \
	    --per-bin 200 --length-min 0 --length-max 10 --frequency-error 0.4 --phase-error 21 \
	    --white-degrees 3.5 --walk 0.2
