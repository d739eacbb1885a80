# ----------------------------------------------------------------------------
# Makefile  Lint, test, synthesis and place-and-route flow
# ----------------------------------------------------------------------------
# Every build stage keeps a hash of its inputs' contents (and of the tool
# version) in build/<stage>/inputs.sha and reruns only when that changes.

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

export TMPDIR ?= /tmp

PYTHON    ?= python3
YOSYS     ?= yosys
NEXTPNR   ?= nextpnr-ecp5
ECPPACK   ?= ecppack
VERILATOR ?= verilator
IVERILOG  ?= iverilog

BUILD  := build
TOP    := sweep_detector_top
DEVICE := --85k --package CABGA554 --speed 8
LPF    := constraints/sweep_detector.lpf
SEED   ?= 2

# ============================================================================
# Sources
# ============================================================================
RTL_PACKAGES := rtl/sweep_pkg.sv $(filter-out rtl/sweep_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_MODULES  := $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL          := $(RTL_PACKAGES) $(RTL_MODULES)
SIM_MODELS   := $(sort $(wildcard sim/ecp5/*.sv))
IO_CELLS     := scripts/ecp5_io_cells.v

# Cell declarations for read_slang, as libraries. The first definition of a
# cell wins, so the blackboxes come ahead of the simulation library, which
# declares DP16KD only.
ECP5_DATDIR  = $(shell $(YOSYS)-config --datdir)/ecp5
SLANG_CELLS  = --allow-lib-module-redef -v $(ECP5_DATDIR)/cells_bb.v -v $(IO_CELLS) \
               -v $(ECP5_DATDIR)/cells_sim.v

# Content hash of the files in $(1) plus the text $(2), rewritten only when
# it changes, so that the file's date marks the last change of content
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci lint model-test model-cfo-full flow-test unit-test tb faults synth pack pnr bit ooc full tools

ci: lint model-test flow-test unit-test tb faults synth pack

tools:
	@for tool in $(YOSYS) $(NEXTPNR) $(ECPPACK) $(VERILATOR) $(IVERILOG) sha256sum timeout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ============================================================================
# Lint
# ============================================================================
# Verilator reads every file, with the primitive models for the ECP5 cells
# and the waivers for shared constants and models. Icarus and read_slang
# must elaborate the whole design.
LINT_DIR := $(BUILD)/lint

lint: tools
	@mkdir -p $(LINT_DIR)
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ps/1ps -Mdir $(LINT_DIR)/verilator \
	  --top-module $(TOP) scripts/lint_waivers.vlt $(RTL) $(SIM_MODELS)
	$(IVERILOG) -g2012 -t null -s $(TOP) $(RTL) $(SIM_MODELS)
	$(YOSYS) -q -l $(LINT_DIR)/slang.log -p \
	  "read_slang $(SLANG_CELLS) $(RTL) --top $(TOP); hierarchy -check -top $(TOP)"
	@echo "lint: $(words $(RTL)) files clean"

# ============================================================================
# Tests
# ============================================================================
model-test:
	$(PYTHON) -m pytest -q tests/model

# Every CFO accuracy set of the specification takes about 90 s, so CI runs
# a subset and the whole set runs at a release.
model-cfo-full:
	$(PYTHON) -m pytest -q -m slow tests/model/test_cfo_accuracy.py

LONG_SIM_TARGETS += model-cfo-full

flow-test:
	$(PYTHON) -m pytest -q tests/flow

# Unit testbenches, each in its own folder. CI runs a few seeds each.
UNIT_SEEDS ?= 5

UNIT_TARGETS := unit-sys unit-cdc unit-capture unit-detector unit-frontend \
                unit-host unit-ecc unit-snippet unit-monitor
.PHONY: $(UNIT_TARGETS)

unit-test:
	$(MAKE) --no-print-directory -j$(words $(UNIT_TARGETS)) $(UNIT_TARGETS)

unit-sys:
	$(MAKE) --no-print-directory -C tests/unit/sys test

unit-cdc:
	$(MAKE) --no-print-directory -C tests/unit/cdc SEEDS=$(UNIT_SEEDS)

unit-capture:
	$(MAKE) --no-print-directory -C tests/unit/capture

unit-detector:
	$(MAKE) --no-print-directory -C tests/unit/detector

unit-frontend:
	$(PYTHON) tests/unit/frontend_correlator/run_frontend_correlator_test.py

unit-host:
	$(MAKE) --no-print-directory -C tests/unit/host

unit-ecc:
	$(MAKE) --no-print-directory -C tests/unit/ecc

unit-snippet:
	$(MAKE) --no-print-directory -C tests/unit/snippet

unit-monitor:
	$(MAKE) --no-print-directory -C tests/unit/monitor

# Planted faults: every drawn fault must be caught by its check.
faults:
	$(PYTHON) scripts/plant_faults.py run --jobs 6

# Murphi models, outside CI
-include formal/formal.mk

# Testbench targets are added by the testbench makefile fragment.
TB_TARGETS ?=
-include tb/tb.mk

tb: $(TB_TARGETS)
	@if [ -z "$(strip $(TB_TARGETS))" ]; then echo "tb: no testbench target defined"; exit 1; fi

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR  := $(BUILD)/synth
SYNTH_JSON := $(SYNTH_DIR)/top.json

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) $(IO_CELLS) scripts/synth.ys,$(shell $(YOSYS) -V) $(RTL))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha
	@printf '%s\n' $(SLANG_CELLS) $(RTL) > $(SYNTH_DIR)/sources.f
	$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -s scripts/synth.ys
	@touch $@

# Synthesis merges equal registers, even some in processes marked keep, so
# the listed register copies are counted before the netlist is placed.
COPIES := scripts/register_copies.txt

$(SYNTH_DIR)/copies.sha: $(SYNTH_DIR)/done FORCE
	$(call hash_inputs,$(SYNTH_JSON) $(COPIES) scripts/check_copies.py,)

$(SYNTH_DIR)/copies.done: $(SYNTH_DIR)/copies.sha
	@rm -f $@
	$(PYTHON) scripts/check_copies.py --netlist $(SYNTH_JSON) --list $(COPIES) \
	  --out $(SYNTH_DIR)/copies.txt
	@touch $@

synth: tools $(SYNTH_DIR)/copies.done
	@$(PYTHON) scripts/synth_report.py $(SYNTH_DIR)/stat.txt --log $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/copies.txt

# ============================================================================
# Packing
# ============================================================================
PACK_DIR := $(BUILD)/pack

$(PACK_DIR)/inputs.sha: $(SYNTH_DIR)/copies.done FORCE
	$(call hash_inputs,$(SYNTH_JSON) $(LPF) scripts/pinout.py scripts/pnr_report.py,$(shell $(NEXTPNR) --version 2>&1))

$(PACK_DIR)/done: $(PACK_DIR)/inputs.sha
	$(PYTHON) scripts/pinout.py --lpf $(LPF) --netlist $(SYNTH_JSON)
	$(NEXTPNR) $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only \
	  -l $(PACK_DIR)/pack.log > $(PACK_DIR)/stdout.txt 2>&1 \
	  || { tail -20 $(PACK_DIR)/pack.log; exit 1; }
	$(PYTHON) scripts/pnr_report.py --pack --log $(PACK_DIR)/pack.log --lpf $(LPF) \
	  --out $(PACK_DIR)/summary.txt
	@touch $@

pack: tools $(PACK_DIR)/done
	@cat $(PACK_DIR)/summary.txt

# ============================================================================
# Place and route
# ============================================================================
# Timing failure and unconstrained I/O stop the run, so its report is kept
# and the excerpt is written before the stage fails.
PNR_DIR := $(BUILD)/pnr

# The I/O budgets check their device figures against the Project Trellis
# timing database that ecppack is installed with, at the device's speed grade.
TRELLIS_DB ?= $(abspath $(dir $(shell command -v $(ECPPACK)))../share/trellis/database)
TIMING_DB  := $(TRELLIS_DB)/ECP5/timing/speed_8/cells.json

PNR_CHECKS := scripts/pnr_report.py scripts/check_crossings.py scripts/io_budget.py \
              scripts/floorplan.py scripts/placement_dump.py scripts/check_floorplan.py \
              scripts/endpoint_report.py doc/specification.rst $(TIMING_DB)

# HeAP placement and timing-driven rip-up in router2 met clk_a with more
# margin than the static placer (record pnr-2026-12-21-chain-floorplan).
PNR_OPTIONS := --placer heap --router router2 --tmg-ripup

# The timing-driven rip-up of nextpnr 0.11.1 has no iteration limit and
# loops on a seed whose placement cannot meet clk_a, so a run is stopped
# after PNR_TIMEOUT and its seed fails. A good run takes 14 to 22 minutes.
PNR_TIMEOUT ?= 45m

$(PNR_DIR)/seed%/inputs.sha: $(SYNTH_DIR)/copies.done FORCE
	$(call hash_inputs,$(SYNTH_JSON) $(LPF) $(PNR_CHECKS),$(shell $(NEXTPNR) --version 2>&1) $(PNR_OPTIONS) seed $*)

$(PNR_DIR)/seed%/done: $(PNR_DIR)/seed%/inputs.sha
	@command -v rsvg-convert > /dev/null || { apt-get update -qq && apt-get install -y -qq librsvg2-bin; }
	@rm -f $@ $(@D)/report.json $(@D)/placed.svg $(@D)/top.config $(@D)/placement.txt $(@D)/top.sdf \
	  $(@D)/endpoints.txt $(@D)/stopped.txt
	status=0; \
	SITE_LIST=$(@D)/placement.txt \
	timeout $(PNR_TIMEOUT) $(NEXTPNR) $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) $(PNR_OPTIONS) --seed $* \
	  --pre-place scripts/floorplan.py --post-route scripts/placement_dump.py --sdf $(@D)/top.sdf \
	  --report $(@D)/report.json --detailed-timing-report --placed-svg $(@D)/placed.svg --textcfg $(@D)/top.config \
	  -l $(@D)/pnr.log > $(@D)/stdout.txt 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "pnr: seed $* stopped after $(PNR_TIMEOUT)" | tee $(@D)/stopped.txt; fi; \
	$(PYTHON) scripts/pnr_report.py --log $(@D)/pnr.log --report $(@D)/report.json \
	  --lpf $(LPF) --svg $(@D)/placed.svg --png $(@D)/placed.png --out $(@D)/summary.txt \
	  || status=1; \
	$(PYTHON) scripts/check_crossings.py --report $(@D)/report.json --log $(@D)/pnr.log \
	  --spec doc/specification.rst --lpf $(LPF) --out $(@D)/crossings.txt || status=1; \
	$(PYTHON) scripts/io_budget.py --log $(@D)/pnr.log --report $(@D)/report.json \
	  --lpf $(LPF) --sdf $(@D)/top.sdf --spec doc/specification.rst --package rtl/sweep_pkg.sv \
	  --timing-db $(TIMING_DB) --out $(@D)/io_budget.txt || status=1; \
	$(PYTHON) scripts/check_floorplan.py --placement $(@D)/placement.txt --sdf $(@D)/top.sdf \
	  --log $(@D)/pnr.log --lpf $(LPF) --out $(@D)/floorplan.txt || status=1; \
	$(PYTHON) scripts/endpoint_report.py --sdf $(@D)/top.sdf --report $(@D)/report.json \
	  --out $(@D)/endpoints.txt > /dev/null || status=1; \
	if [ $$status -ne 0 ]; then \
	  cat $(@D)/summary.txt $(@D)/crossings.txt $(@D)/io_budget.txt $(@D)/floorplan.txt \
	    $(@D)/endpoints.txt 2>/dev/null || true; \
	  echo "pnr: seed $* failed"; exit 1; \
	fi
	@touch $@

pnr: tools $(PNR_DIR)/seed$(SEED)/done
	@cat $(PNR_DIR)/seed$(SEED)/summary.txt $(PNR_DIR)/seed$(SEED)/crossings.txt \
	  $(PNR_DIR)/seed$(SEED)/io_budget.txt $(PNR_DIR)/seed$(SEED)/floorplan.txt

pnr-seed-%: $(PNR_DIR)/seed%/done
	@true

# ============================================================================
# Bitstream
# ============================================================================
BIT_DIR := $(BUILD)/bit

$(BIT_DIR)/inputs.sha: $(PNR_DIR)/seed$(SEED)/done FORCE
	$(call hash_inputs,$(PNR_DIR)/seed$(SEED)/top.config,$(shell $(ECPPACK) --help 2>&1 | head -1) seed $(SEED))

$(BIT_DIR)/done: $(BIT_DIR)/inputs.sha
	$(ECPPACK) --compress --input $(PNR_DIR)/seed$(SEED)/top.config --bit $(BIT_DIR)/$(TOP).bit
	@touch $@

bit: tools $(BIT_DIR)/done
	@ls -l $(BIT_DIR)/$(TOP).bit

# ============================================================================
# Out-of-context timing of one unit
# ============================================================================
UNIT ?=
FREQ ?=
OOC_DIR := $(BUILD)/ooc/$(UNIT)-$(FREQ)

$(OOC_DIR)/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) scripts/synth_ooc.tcl scripts/pnr_report.py,$(shell $(YOSYS) -V) $(shell $(NEXTPNR) --version 2>&1) $(UNIT) $(FREQ) $(RTL))

$(OOC_DIR)/done: $(OOC_DIR)/inputs.sha
	@printf '%s\n' $(SLANG_CELLS) $(RTL) > $(OOC_DIR)/sources.f
	UNIT=$(UNIT) OUT=$(OOC_DIR) $(YOSYS) -q -l $(OOC_DIR)/synth.log -c scripts/synth_ooc.tcl
	status=0; \
	$(NEXTPNR) $(DEVICE) --json $(OOC_DIR)/unit.json --out-of-context --freq $(FREQ) \
	  --placer static --seed 1 --report $(OOC_DIR)/report.json \
	  -l $(OOC_DIR)/pnr.log > $(OOC_DIR)/stdout.txt 2>&1 || status=$$?; \
	$(PYTHON) scripts/pnr_report.py --ooc $(FREQ) --log $(OOC_DIR)/pnr.log \
	  --report $(OOC_DIR)/report.json --out $(OOC_DIR)/summary.txt || status=1; \
	if [ $$status -ne 0 ]; then cat $(OOC_DIR)/summary.txt 2>/dev/null || true; echo "ooc: $(UNIT) at $(FREQ) MHz failed"; exit 1; fi
	@touch $@

ooc: tools
	@if [ -z "$(UNIT)" ] || [ -z "$(FREQ)" ]; then echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 1; fi
	@$(MAKE) --no-print-directory $(OOC_DIR)/done
	@cat $(OOC_DIR)/summary.txt

# ============================================================================
# Full-size runs, outside CI
# ============================================================================
# The long simulations start first, in the background and at a lower
# priority, because calibration_time_full alone runs for about 105 minutes.
# Four seeds side by side, the bitstream from the committed seed, coverage,
# gate-level smoke test, four-state run and protocol models follow, and the
# long simulations are waited for at the end. Their output is in
# $(FULL_LONG_LOG) and is printed once they end.
FULL_JOBS         ?= 4
FULL_SEEDS        ?= 1 2 3 4
FULL_LONG_LOG     := $(BUILD)/full-long-sim.log
LONG_SIM_TARGETS  ?= $(TB_FULL_TARGETS)
COVERAGE_TARGETS  ?=
GATE_TARGETS      ?=
FOURSTATE_TARGETS ?=
PROTOCOL_TARGETS  ?= model

full: tools
	@status=0; \
	if [ -z "$(strip $(LONG_SIM_TARGETS))" ]; then echo "full: no LONG_SIM_TARGETS defined"; status=1; long=; \
	else nice -n 10 $(MAKE) --no-print-directory -k -j2 $(LONG_SIM_TARGETS) > $(FULL_LONG_LOG) 2>&1 & long=$$!; fi; \
	$(MAKE) --no-print-directory -k -j$(FULL_JOBS) $(addprefix pnr-seed-,$(FULL_SEEDS)) \
	  || echo "full: not every seed passed, the seed comparison decides"; \
	$(PYTHON) scripts/pnr_report.py --compare $(PNR_DIR)/seed$(SEED) \
	  $(foreach seed,$(filter-out $(SEED),$(FULL_SEEDS)),$(PNR_DIR)/seed$(seed)) \
	  --out $(PNR_DIR)/seeds.txt || status=1; \
	cat $(PNR_DIR)/seeds.txt 2>/dev/null || true; \
	if [ -f $(PNR_DIR)/seed$(SEED)/done ]; then $(MAKE) --no-print-directory bit || status=1; \
	else echo "full: no bitstream, seed $(SEED) did not pass"; status=1; fi; \
	for group in COVERAGE GATE FOURSTATE PROTOCOL; do \
	  case $$group in \
	    COVERAGE)  targets="$(COVERAGE_TARGETS)" ;; \
	    GATE)      targets="$(GATE_TARGETS)" ;; \
	    FOURSTATE) targets="$(FOURSTATE_TARGETS)" ;; \
	    PROTOCOL)  targets="$(PROTOCOL_TARGETS)" ;; \
	  esac; \
	  if [ -z "$$targets" ]; then echo "full: no $${group}_TARGETS defined"; status=1; \
	  else $(MAKE) --no-print-directory -k $$targets || status=1; fi; \
	done; \
	if [ -n "$$long" ]; then \
	  wait $$long || status=1; \
	  echo "full: long simulations"; cat $(FULL_LONG_LOG); \
	fi; \
	exit $$status

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean
clean:
	rm -rf $(LINT_DIR) $(SYNTH_DIR) $(PACK_DIR) $(PNR_DIR) $(BIT_DIR) $(BUILD)/ooc
