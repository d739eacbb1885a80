# ----------------------------------------------------------------------------
# Makefile  Capture unit test through the ECP5 phy models
# ----------------------------------------------------------------------------
# make                   seeds 1 to SEEDS with the ECP5 models of sim/ecp5
# make planted           planted faults, each of which must make the test fail

ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
HERE   := $(ROOT)/tests/unit/capture
BUILD  ?= $(ROOT)/build/unit_capture
SEEDS  ?= 3
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style

MODELS := $(ROOT)/sim/ecp5/DELAYF.sv $(ROOT)/sim/ecp5/IDDRX2F.sv $(ROOT)/sim/ecp5/CLKDIVF.sv \
          $(ROOT)/sim/ecp5/ECLKSYNCB.sv
export CAPTURE_FILES := $(RTL)/sweep_pkg.sv $(HERE)/tb_capture.sv $(RTL)/capture.sv \
                        $(RTL)/lvds_rx_phy.sv $(MODELS)

.PHONY: all planted
all: $(BUILD)/tb
	@pass=0; for s in $$(seq 1 $(SEEDS)); do \
	  $< +seed=$$s > $(BUILD)/seed$$s.log 2>&1; \
	  if grep -q '^PASS' $(BUILD)/seed$$s.log; then pass=$$((pass+1)); \
	  else echo "FAIL seed $$s"; grep -m5 ERROR $(BUILD)/seed$$s.log; fi; \
	done; echo "tb_capture: $$pass of $(SEEDS) seeds pass"; test $$pass -eq $(SEEDS)

$(BUILD)/tb: $(CAPTURE_FILES)
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) --top-module tb_capture -Mdir $(dir $@)obj -o ../tb $(CAPTURE_FILES) \
	  > $(dir $@)build.log 2>&1

planted:
	BUILD=$(BUILD)/planted $(HERE)/planted.sh
