# Writes the model of the small partition of the timing cases at the slow corner. For models_bad_port.lib
# the tool's header line was dropped and the late rising delay of dout raised by 20 ps by hand, so that
# exactly one arc is wrong.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/timing_bad_port.v
link_design mtna_port
read_spef tests/cases/timing_bad_port.spef
read_sdc tests/cases/models_bad.sdc
write_timing_model -library_name mtna_port_slow $::env(MODEL_PATH)
