# ----------------------------------------------------------------------------
# tb.mk  Top-level testbench build and scenario runs
# ----------------------------------------------------------------------------
# Included by the main Makefile, which runs the CI scenarios through
# $(TB_TARGETS) and the full-length ones through $(LONG_SIM_TARGETS).

PYTHON        ?= python3
VERILATOR     ?= verilator
TB_BUILD      ?= build/tb
TB_JOBS       ?= 12
TB_BUILD_JOBS ?= 15
TB_CAL_DWELL  ?= 8

# ==========================================================================
# Sources
# ==========================================================================
TB_PACKAGES := rtl/sweep_pkg.sv $(filter-out rtl/sweep_pkg.sv,$(wildcard rtl/*_pkg.sv))
TB_SOURCES  := $(TB_PACKAGES) \
               $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv)) \
               $(wildcard sim/ecp5/*.sv) \
               tb/tb_top.sv

# ==========================================================================
# Verilator model, one per slot count and dwell
# ==========================================================================
# Every scenario with the same slot count shares one compiled model and is
# chosen at run time with +scenario. Modules without a timescale get 1 ps.
# A scenario that sets cal_dwell runs on a model of its own, obj_s<slots>_d<dwell>.
TB_VERILATOR := $(VERILATOR) --binary --timing -j $(TB_BUILD_JOBS) \
                --top-module tb_top -Itb --timescale 1ps/1ps \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
                -GCAL_DWELL=$(TB_CAL_DWELL)

tb_slots = $(firstword $(subst _d, ,$(1)))
tb_dwell = $(if $(word 2,$(subst _d, ,$(1))),-GCAL_DWELL=$(word 2,$(subst _d, ,$(1))))

$(TB_BUILD)/obj_s%/Vtb: $(TB_SOURCES) tb/tb_resets.svh tb/tb_startup.svh tb/qspi_host.sv
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) -GSLOT_COUNT=$(call tb_slots,$*) $(call tb_dwell,$*) --Mdir $(TB_BUILD)/obj_s$* \
	    -o Vtb $(TB_SOURCES) > $(TB_BUILD)/build_s$*.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/build_s$*.log; exit 1)

# Models that the scenarios of set $(1) name, under $(2). The list is read
# from the scenario files when the target runs.
define tb_models
+models="$$($(PYTHON) tb/run.py --set $(1) --models)"; \
	$(MAKE) --no-print-directory $$(for model in $$models; do echo $(2)/obj_$$model/Vtb; done)
endef

# ==========================================================================
# Scenario runs
# ==========================================================================
tb-build:
	$(call tb_models,ci,$(TB_BUILD))

tb-ci:
	$(call tb_models,ci,$(TB_BUILD))
	$(PYTHON) tb/run.py --set ci --jobs $(TB_JOBS)

tb-full:
	$(call tb_models,full,$(TB_BUILD))
	$(PYTHON) tb/run.py --set full --jobs $(TB_JOBS)

TB_TARGETS       := tb-ci
TB_FULL_TARGETS  := tb-full
LONG_SIM_TARGETS += tb-full

# ==========================================================================
# Release frame placement, outside CI
# ==========================================================================
# Rewrites tests/cases/release_frame_start.json from a run with its release
# frames at their nominal positions, then runs it. Needed after a change
# that moves the clk_a release request.
tb-place-release: $(TB_BUILD)/obj_s8/Vtb
	$(PYTHON) tb/place_release_frames.py --build $(TB_BUILD)
	$(PYTHON) tb/run.py --build $(TB_BUILD) release_frame_start

.PHONY: tb-build tb-ci tb-full tb-place-release
.PRECIOUS: $(TB_BUILD)/obj_s%/Vtb

-include tb/full.mk
