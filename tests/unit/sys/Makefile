# ----------------------------------------------------------------------------
# Makefile  Lint and unit test of the clk_sys scheduler units
# ----------------------------------------------------------------------------

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
BUILD ?= $(ROOT)/build/sys/unit
HERE  := $(abspath .)

SOURCES := $(RTL)/sweep_pkg.sv $(RTL)/sync_bits.sv $(RTL)/secded.sv $(RTL)/ranker.sv \
           $(RTL)/metric_table.sv $(RTL)/beam_select.sv $(RTL)/sweep_scheduler.sv
TOPS    := sweep_scheduler ranker metric_table beam_select

.PHONY: all lint test clean

all: lint test

# ============================================================================
# Lint
# ============================================================================

lint:
	for top in $(TOPS); do \
	  verilator --lint-only -Wall $(HERE)/lint.vlt $(SOURCES) --top-module $$top || exit 1; \
	  iverilog -g2012 -o /dev/null -s $$top $(SOURCES) || exit 1; \
	done
	cd /tmp && TMPDIR=/tmp yosys -q -p "read_slang $(SOURCES) --top sweep_scheduler"

# ============================================================================
# Testbench, at the current slot count and at 140
# ============================================================================

test: $(BUILD)/slots128/tb $(BUILD)/slots140/tb $(BUILD)/ranker128/tb $(BUILD)/ranker140/tb
	cd $(BUILD)/ranker128 && ./tb | tee run.log && grep -q "^PASS" run.log
	cd $(BUILD)/ranker140 && ./tb | tee run.log && grep -q "^PASS" run.log
	cd $(BUILD)/slots128 && ./tb | tee run.log && grep -q "^PASS" run.log
	python3 $(HERE)/check_ranking.py $(BUILD)/slots128/sweep_log.txt
	cd $(BUILD)/slots140 && ./tb | tee run.log && grep -q "^PASS" run.log
	python3 $(HERE)/check_ranking.py $(BUILD)/slots140/sweep_log.txt

$(BUILD)/slots%/tb: $(SOURCES) $(HERE)/tb_sweep_scheduler.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 4 \
	  --top-module tb_sweep_scheduler -GSLOTS=$* -Mdir $(@D)/obj \
	  $(SOURCES) $(HERE)/tb_sweep_scheduler.sv -o ../tb

$(BUILD)/ranker%/tb: $(RTL)/sweep_pkg.sv $(RTL)/ranker.sv $(HERE)/tb_ranker.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 4 \
	  --top-module tb_ranker -GSLOTS=$* -Mdir $(@D)/obj \
	  $(RTL)/sweep_pkg.sv $(RTL)/ranker.sv $(HERE)/tb_ranker.sv -o ../tb

clean:
	rm -rf $(BUILD)
