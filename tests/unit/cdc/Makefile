# ----------------------------------------------------------------------------
# Makefile  Clock-crossing cell unit tests
# ----------------------------------------------------------------------------
# make            all testbenches, Verilator, both synchronizer models
# make icarus     the same testbenches once each under Icarus
# make planted    planted faults, each of which must make its testbench fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/cdc
BUILD  ?= $(ROOT)/build/unit_cdc
SEEDS  ?= 50
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style

SYNC_ideal := $(RTL)/sync_bits.sv
SYNC_skew  := $(HERE)/sync_bits_skew.sv

RTL_pair_reset       := $(RTL)/pair_reset_side.sv
RTL_async_fifo       := $(RTL)/gray_pkg.sv $(RTL_pair_reset) $(RTL)/async_fifo.sv
RTL_toggle_handshake := $(RTL_pair_reset) $(RTL)/toggle_handshake.sv
RTL_b_crossing       := $(RTL)/gray_pkg.sv $(RTL_pair_reset) $(RTL)/b_crossing.sv \
                        $(RTL)/async_fifo.sv

TESTS := async_fifo toggle_handshake b_crossing
RUNS  := $(foreach t,$(TESTS),$(foreach s,ideal skew,run-$(t)-$(s)))

.PHONY: all icarus planted $(RUNS) $(foreach t,$(TESTS),icarus-$(t))
all: $(RUNS)

# ============================================================================
# Verilator
# ============================================================================
$(BUILD)/%/tb:
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_$(word 1,$(subst -, ,$*)) -Mdir $(dir $@)obj -o ../tb \
	  $(HERE)/tb_$(word 1,$(subst -, ,$*)).sv $(RTL_$(word 1,$(subst -, ,$*))) \
	  $(SYNC_$(word 2,$(subst -, ,$*))) > $(dir $@)build.log 2>&1

$(RUNS): run-%: $(BUILD)/%/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s > $(BUILD)/$*/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/$*/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL $* seed $$s"; grep -m3 ERROR $(BUILD)/$*/seed$$s.log; fi; \
	done; echo "$*: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

# ============================================================================
# Icarus
# ============================================================================
icarus: $(foreach t,$(TESTS),icarus-$(t))

$(foreach t,$(TESTS),icarus-$(t)): icarus-%:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/$* $(HERE)/tb_$*.sv $(RTL_$*) $(SYNC_ideal)
	@vvp -n $(BUILD)/icarus/$* +seed=7 +events=60 > $(BUILD)/icarus/$*.log 2>&1; \
	grep -q '^PASS' $(BUILD)/icarus/$*.log || { echo "FAIL icarus $*"; exit 1; }; echo "icarus $*: PASS"

# ============================================================================
# Planted faults
# ============================================================================
planted:
	BUILD=$(BUILD)/planted SYNC=$(SYNC_skew) $(HERE)/planted.sh
