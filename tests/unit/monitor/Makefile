# ----------------------------------------------------------------------------
# Makefile  Clock monitor unit test, stop and frequency check
# ----------------------------------------------------------------------------
# make            seeds 1 to SEEDS with the ideal and the skewed synchronizer,
#                 and one seed under Icarus
# make planted    planted faults, each of which must make the test fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/monitor
BUILD  ?= $(ROOT)/build/unittests/monitor
SEEDS  ?= 3
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# The testbench's C++ takes far longer to compile optimized than to run
VFLAGS += -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

SYNC_ideal := $(RTL)/sync_bits.sv
SYNC_skew  := $(ROOT)/tests/unit/cdc/sync_bits_skew.sv
SOURCES    := $(HERE)/tb_clock_activity.sv $(RTL)/clock_activity.sv
FLAGS_skew := +skewed

.PHONY: all icarus planted run-ideal run-skew
all: run-ideal run-skew icarus

$(BUILD)/%/tb: $(SOURCES) $(SYNC_ideal) $(SYNC_skew)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_clock_activity -Mdir $(dir $@)obj -o ../tb \
	  $(SOURCES) $(SYNC_$*) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-ideal run-skew: run-%: $(BUILD)/%/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s $(FLAGS_$*) > $(BUILD)/$*/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/$*/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL monitor $* seed $$s"; grep -m5 ERROR $(BUILD)/$*/seed$$s.log; fi; \
	done; echo "tb_clock_activity $*: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb -s tb_clock_activity $(SOURCES) $(SYNC_ideal)
	@vvp -n $(BUILD)/icarus/tb +seed=7 > $(BUILD)/icarus/run.log 2>&1; \
	grep -q '^PASS' $(BUILD)/icarus/run.log || { grep -m5 ERROR $(BUILD)/icarus/run.log; \
	echo "FAIL icarus tb_clock_activity"; exit 1; }; echo "icarus tb_clock_activity: PASS"

planted:
	BUILD=$(BUILD)/planted $(HERE)/planted.sh
