# ----------------------------------------------------------------------------
# Makefile  Quad-SPI target unit test
# ----------------------------------------------------------------------------
# make            the target alone, seeds 1 to SEEDS with the ideal and the
#                 skewed synchronizer, and the buffer hand-over through the
#                 register bus and the metric table
# make run-calibration  calibration result copy alone, seeds 1 to SEEDS
# make planted    planted faults, each of which must make a test fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/host
BUILD  ?= $(ROOT)/build/unittests/host
SEEDS  ?= 3
ROUNDS ?= 400
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

# The testbench's C++ takes far longer to compile optimized than to run
VFLAGS += -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

SYNC_ideal := $(RTL)/sync_bits.sv
SYNC_skew  := $(ROOT)/tests/unit/cdc/sync_bits_skew.sv
SWEEPS ?= 40
export QSPI_SOURCES := $(RTL)/gray_pkg.sv $(RTL)/readout_fifo.sv $(RTL)/qspi_target.sv \
                       $(HERE)/tb_qspi_target.sv
export OWNERSHIP_SOURCES := $(RTL)/sweep_pkg.sv $(RTL)/gray_pkg.sv $(RTL)/sync_bits.sv \
                            $(RTL)/pair_reset_side.sv $(RTL)/toggle_handshake.sv \
                            $(RTL)/host_snapshot.sv $(RTL)/host_calibration.sv $(RTL)/host_registers.sv \
                            $(RTL)/host_bus.sv \
                            $(RTL)/readout_fifo.sv $(RTL)/qspi_target.sv $(RTL)/secded.sv \
                            $(RTL)/metric_table.sv $(HERE)/tb_host_ownership.sv

export CALIBRATION_SOURCES := $(RTL)/pair_reset_side.sv $(RTL)/toggle_handshake.sv \
                               $(RTL)/host_calibration.sv $(HERE)/tb_host_calibration.sv

.PHONY: all planted run-qspi-ideal run-qspi-skew run-ownership run-calibration
all: run-qspi-ideal run-qspi-skew run-ownership run-calibration

$(BUILD)/qspi-%/tb: $(QSPI_SOURCES) $(SYNC_ideal) $(SYNC_skew)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_qspi_target -Mdir $(dir $@)obj -o ../tb \
	  $(QSPI_SOURCES) $(SYNC_$*) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-qspi-ideal run-qspi-skew: run-%: $(BUILD)/%/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s +rounds=$(ROUNDS) > $(BUILD)/$*/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/$*/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL $* seed $$s"; grep -m5 ERROR $(BUILD)/$*/seed$$s.log; fi; \
	done; echo "tb_qspi_target $*: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

$(BUILD)/ownership/tb: $(OWNERSHIP_SOURCES)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_host_ownership -Mdir $(dir $@)obj -o ../tb \
	  $(OWNERSHIP_SOURCES) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-ownership: $(BUILD)/ownership/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s +sweeps=$(SWEEPS) > $(BUILD)/ownership/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/ownership/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL ownership seed $$s"; grep -m5 ERROR $(BUILD)/ownership/seed$$s.log; fi; \
	done; echo "tb_host_ownership: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

# The skewed synchronizer only, as the copy's time limits are the late ones
$(BUILD)/calibration/tb: $(CALIBRATION_SOURCES) $(SYNC_skew)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_host_calibration -Mdir $(dir $@)obj -o ../tb \
	  $(SYNC_skew) $(CALIBRATION_SOURCES) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

run-calibration: $(BUILD)/calibration/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s > $(BUILD)/calibration/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/calibration/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL calibration seed $$s"; grep -m5 ERROR $(BUILD)/calibration/seed$$s.log; fi; \
	done; echo "tb_host_calibration: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

planted:
	BUILD=$(BUILD)/planted $(HERE)/planted.sh
