# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_init -exit

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Four-state runs leave every register unknown at the start. Sources without a time unit take
# the benches' unit, and gate-level runs drop the cells' path delays and timing checks.
SIM_RUN = $(SIM_TOOL) sim --timescale 1ps/10fs --seed 1
SIM_GATE_OPTIONS := -nospecify

# PICTURES
# The router's database cannot be read by the open tool, so pictures are drawn from DEF.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
