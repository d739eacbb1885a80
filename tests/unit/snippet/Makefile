# ----------------------------------------------------------------------------
# Makefile  Snippet store unit test at 128 and 140 slots
# ----------------------------------------------------------------------------
# make            seeds 1 to SEEDS at both slot counts
# make planted    planted faults, each of which must make the test fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/snippet
BUILD  ?= $(ROOT)/build/unittests/snippet
SEEDS  ?= 3
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# The testbench's C++ takes far longer to compile optimized than to run
VFLAGS += -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

export SOURCES := $(RTL)/sweep_pkg.sv $(RTL)/sync_bits.sv $(RTL)/snippet_store.sv \
                  $(HERE)/tb_snippet_store.sv

.PHONY: all planted run-slots128 run-slots140
all: run-slots128 run-slots140

$(BUILD)/slots%/tb: $(SOURCES)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_snippet_store -GSLOTS=$* -Mdir $(dir $@)obj -o ../tb \
	  $(SOURCES) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-slots128 run-slots140: run-%: $(BUILD)/%/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s > $(BUILD)/$*/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/$*/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL snippet $* seed $$s"; grep -m5 ERROR $(BUILD)/$*/seed$$s.log; fi; \
	done; echo "tb_snippet_store $*: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

planted:
	BUILD=$(BUILD)/planted $(HERE)/planted.sh
