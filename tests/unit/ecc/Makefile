# ----------------------------------------------------------------------------
# Makefile  SECDED code and metric table error injection
# ----------------------------------------------------------------------------
# make            both testbenches in Verilator, and the code alone in Icarus
# make planted    planted faults, each of which must make a testbench fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/ecc
BUILD  ?= $(ROOT)/build/unittests/ecc
SEEDS  ?= 2
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# The testbench's C++ takes far longer to compile optimized than to run
VFLAGS += -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

export SOURCES_secded       := $(RTL)/secded.sv $(HERE)/tb_secded.sv
export SOURCES_metric_table := $(RTL)/sweep_pkg.sv $(RTL)/sync_bits.sv $(RTL)/secded.sv \
                               $(RTL)/metric_table.sv $(HERE)/tb_metric_table_ecc.sv
TOP_secded       := tb_secded
TOP_metric_table := tb_metric_table_ecc

.PHONY: all icarus planted run-secded run-metric_table
all: run-secded run-metric_table icarus

$(BUILD)/%/tb: $(SOURCES_secded) $(SOURCES_metric_table)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module $(TOP_$*) -Mdir $(dir $@)obj -o ../tb \
	  $(SOURCES_$*) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-secded run-metric_table: run-%: $(BUILD)/%/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s > $(BUILD)/$*/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/$*/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL $(TOP_$*) seed $$s"; grep -m5 ERROR $(BUILD)/$*/seed$$s.log; fi; \
	done; echo "$(TOP_$*): $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb -s tb_secded $(SOURCES_secded)
	@vvp -n $(BUILD)/icarus/tb +seed=7 +words=12 > $(BUILD)/icarus/run.log 2>&1; \
	grep -q '^PASS' $(BUILD)/icarus/run.log || { grep -m5 ERROR $(BUILD)/icarus/run.log; \
	echo "FAIL icarus tb_secded"; exit 1; }; echo "icarus tb_secded: PASS"

planted:
	BUILD=$(BUILD)/planted $(HERE)/planted.sh
