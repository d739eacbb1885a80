# ----------------------------------------------------------------------------
# synth_gate.ys  Netlist synthesis for the gate-level smoke test
# ----------------------------------------------------------------------------
# build/release/gate/sources.f is written by tb/full.mk: the cell blackboxes,
# the testbench's top-level parameters, --keep-hierarchy and the RTL.

read_slang -f build/release/gate/sources.f --top sweep_detector_top
hierarchy -check -top sweep_detector_top

# Units probed by the testbench
# Their boundaries are kept so that the testbench's hierarchical references
# still resolve. Everything else is flattened as in the image's synthesis.
setattr -mod -set keep_hierarchy 1 receive_core$* stream_dsp$* sweep_scheduler$* capture$* reset_ctrl$*

# Probed nets inside the kept units
# Nets that are not ports are kept as wires, because ABC folds a mux such as
# the table write data into the LUTs after it and leaves most bits of the
# name undriven. A probe that is renamed away stops the synthesis here.
select -set probes receive_core$*/w:rst_index receive_core$*/w:sample_index receive_core$*/w:stamp receive_core$*/w:stamp_valid sweep_scheduler$*/w:table_we sweep_scheduler$*/w:table_addr sweep_scheduler$*/w:table_wdata
select -assert-count 7 @probes
setattr -set keep 1 @probes

synth_ecp5 -nowidelut -top sweep_detector_top
tee -q -o build/release/gate/stat.txt stat
write_verilog -noattr build/release/gate/netlist.v
