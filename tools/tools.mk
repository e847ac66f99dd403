# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_init -exit

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# PICTURES
# The router's database cannot be read by the open tool, so pictures are drawn from DEF.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
