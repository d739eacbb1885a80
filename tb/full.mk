# ----------------------------------------------------------------------------
# full.mk  Release checks: line coverage, gate level, four-state
# ----------------------------------------------------------------------------
# Included by tb/tb.mk. The main Makefile runs these targets from `make full`.

RELEASE_BUILD      ?= build/release
VERILATOR_COVERAGE ?= verilator_coverage
VVP                ?= vvp
COVERAGE_MIN       ?= 90

# ==========================================================================
# Line coverage of the RTL
# ==========================================================================
# The CI scenarios run on a model built with line coverage. Every run writes
# its own data file, and only the lines of rtl/*.sv are reported.
COVERAGE_DIR := $(RELEASE_BUILD)/coverage

$(COVERAGE_DIR)/obj_s%/Vtb: $(TB_SOURCES) tb/tb_resets.svh tb/tb_startup.svh tb/qspi_host.sv
	@mkdir -p $(COVERAGE_DIR)
	$(TB_VERILATOR) --coverage-line -GSLOT_COUNT=$(call tb_slots,$*) $(call tb_dwell,$*) \
	    --Mdir $(COVERAGE_DIR)/obj_s$* -o Vtb \
	    $(TB_SOURCES) > $(COVERAGE_DIR)/build_s$*.log 2>&1 \
	    || (tail -40 $(COVERAGE_DIR)/build_s$*.log; exit 1)

tb-coverage:
	$(call tb_models,ci,$(COVERAGE_DIR))
	@rm -rf $(COVERAGE_DIR)/*/coverage.dat $(COVERAGE_DIR)/merged.* $(COVERAGE_DIR)/annotated
	status=0; \
	$(PYTHON) tb/run.py --set ci --jobs $(TB_JOBS) --build $(COVERAGE_DIR) --coverage || status=1; \
	$(VERILATOR_COVERAGE) --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/*/coverage.dat || status=1; \
	$(VERILATOR_COVERAGE) --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat || status=1; \
	$(VERILATOR_COVERAGE) --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat \
	  > /dev/null || status=1; \
	$(PYTHON) scripts/coverage_report.py --info $(COVERAGE_DIR)/merged.info --min $(COVERAGE_MIN) \
	  --out $(COVERAGE_DIR)/report.txt $(RTL) || status=1; \
	if [ $$status -ne 0 ]; then echo "tb-coverage: failed"; fi; \
	exit $$status

# ==========================================================================
# Gate-level smoke test
# ==========================================================================
# The netlist is synthesized with the slot-count reset value of the RTL,
# which ships, and with the testbench's calibration dwell, because a
# netlist has no parameters. The reset value is read from the RTL.
# basic_140 and host_readout_140 are basic and host_readout on that reset
# value. Each reads SLOT_COUNT at 140 and writes 8 before its first sweep,
# so the sweeps stay short and every slot that the host reads was filled.
# host_readout_140 reads the table and both snippet stores over the
# quad-SPI port, which basic_140 leaves untouched.
# The Yosys cell models are read where they are installed, after the
# models of tb/gate, which replace or add to them. The netlist holds
# TRELLIS_IO in place of BB, so the project's BB model is left out.
GATE_DIR    := $(RELEASE_BUILD)/gate
GATE_SLOTS  := $(shell sed -n 's/^ *parameter int SLOT_COUNT_RESET *= *\([0-9][0-9]*\).*/\1/p' \
                 rtl/sweep_detector_top.sv)
GATE_CASE   := basic_140 host_readout_140
GATE_MODELS := tb/gate/TRELLIS_IO.sv tb/gate/DP16KD.sv tb/gate/MULT18X18D.sv \
               $(filter-out sim/ecp5/BB.sv,$(SIM_MODELS))
GATE_LIMIT  ?= 3600

# Rewritten only when a value changes, so that the netlist follows it
$(GATE_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@if [ -z "$(GATE_SLOTS)" ]; then echo "tb-gate: no SLOT_COUNT_RESET in rtl/sweep_detector_top.sv"; exit 1; fi
	@echo 'SLOT_COUNT_RESET=$(GATE_SLOTS) CAL_DWELL=$(TB_CAL_DWELL)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GATE_DIR)/netlist.v: $(RTL) $(IO_CELLS) tb/gate/synth_gate.ys $(GATE_DIR)/parameters.txt
	@mkdir -p $(@D)
	@printf '%s\n' $(SLANG_CELLS) -G SLOT_COUNT_RESET=$(GATE_SLOTS) -G CAL_DWELL=$(TB_CAL_DWELL) \
	  --keep-hierarchy $(RTL) > $(GATE_DIR)/sources.f
	$(YOSYS) -q -l $(GATE_DIR)/synth.log -s tb/gate/synth_gate.ys

$(GATE_DIR)/obj_s$(GATE_SLOTS)/Vtb: $(GATE_DIR)/netlist.v $(GATE_MODELS) tb/tb_top.sv tb/tb_resets.svh tb/tb_startup.svh tb/qspi_host.sv
	$(TB_VERILATOR) -DGATE_NETLIST -GSLOT_COUNT=$(GATE_SLOTS) -I$(ECP5_DATDIR) \
	    --Mdir $(GATE_DIR)/obj_s$(GATE_SLOTS) -o Vtb $(GATE_MODELS) $(ECP5_DATDIR)/cells_sim.v \
	    $(GATE_DIR)/netlist.v tb/tb_top.sv > $(GATE_DIR)/build_s$(GATE_SLOTS).log 2>&1 \
	    || (tail -40 $(GATE_DIR)/build_s$(GATE_SLOTS).log; exit 1)

tb-gate: tools $(GATE_DIR)/obj_s$(GATE_SLOTS)/Vtb
	$(PYTHON) tb/run.py --build $(GATE_DIR) --timeout $(GATE_LIMIT) $(GATE_CASE)

# ==========================================================================
# Four-state runs in Icarus
# ==========================================================================
# One build serves three runs: both forwarded clocks, clock A absent and
# clock B absent. The log check also fails on an output pin of the top
# level that the testbench does not check.
FOURSTATE_DIR   := $(RELEASE_BUILD)/fourstate
FOURSTATE_EXTRA ?=
FOURSTATE_RUNS  := tb-fourstate tb-fourstate-no-a tb-fourstate-no-b

$(FOURSTATE_DIR)/fourstate.vvp: $(RTL) $(SIM_MODELS) tb/fourstate/fourstate_tb.sv
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -o $@ -s fourstate_tb $(FOURSTATE_EXTRA) \
	  $(RTL) $(SIM_MODELS) tb/fourstate/fourstate_tb.sv

tb-fourstate:      FOURSTATE_ABSENT :=
tb-fourstate-no-a: FOURSTATE_ABSENT := +absent=a
tb-fourstate-no-b: FOURSTATE_ABSENT := +absent=b

$(FOURSTATE_RUNS): tools $(FOURSTATE_DIR)/fourstate.vvp
	$(VVP) -n $(FOURSTATE_DIR)/fourstate.vvp $(FOURSTATE_ABSENT) > $(FOURSTATE_DIR)/$@.log 2>&1 || true
	@tail -30 $(FOURSTATE_DIR)/$@.log
	@$(PYTHON) tb/fourstate/check_fourstate.py --top rtl/sweep_detector_top.sv \
	  --log $(FOURSTATE_DIR)/$@.log || { echo "$@: failed, see $(FOURSTATE_DIR)/$@.log"; exit 1; }

COVERAGE_TARGETS  += tb-coverage
GATE_TARGETS      += tb-gate
FOURSTATE_TARGETS += $(FOURSTATE_RUNS)

.PHONY: tb-coverage tb-gate $(FOURSTATE_RUNS)
.PRECIOUS: $(COVERAGE_DIR)/obj_s%/Vtb $(GATE_DIR)/obj_s$(GATE_SLOTS)/Vtb $(GATE_DIR)/netlist.v
