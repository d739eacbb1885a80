# ----------------------------------------------------------------------------
# Makefile  Window unit and receive core unit tests
# ----------------------------------------------------------------------------
# make pass       detector pass test against the plain compare, proved by Yosys
# make window     directed window edges, extra detections and flush
# make detector   receive core against the bit-exact model, seeds 1 and 2

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
HERE  := $(ROOT)/tests/unit/detector
BUILD ?= $(ROOT)/build/det/unit
SEEDS ?= 1 2

WINDOW_SOURCES := $(RTL)/sweep_pkg.sv $(RTL)/sync_bits.sv $(RTL)/window_unit.sv \
                  $(HERE)/tb_window_unit.sv

.PHONY: all pass window detector

all: pass window detector

pass:
	python3 $(HERE)/prove_pass_test.py --out $(BUILD)/pass

window: $(BUILD)/window/tb
	$(BUILD)/window/tb | tee $(BUILD)/window/run.log
	grep -q '^PASS' $(BUILD)/window/run.log

$(BUILD)/window/tb: $(WINDOW_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_window_unit \
	  -Mdir $(@D)/obj -o ../tb $(WINDOW_SOURCES) > $(@D)/build.log 2>&1

detector:
	for seed in $(SEEDS); do \
	  python3 $(HERE)/run_detector_test.py --out $(BUILD)/receive --seed $$seed || exit 1; \
	done
