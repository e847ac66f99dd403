rtl/mtna_pkg.sv
macros/fakeram_256x64.sv
macros/fakeram7_256x32.sv
macros/fakeregfile_128x64.sv
rtl/common/mtna_ram_256x64.sv
rtl/common/mtna_ram_256x32.sv
rtl/common/mtna_rf_128x64.sv
rtl/top/mtna_reassembly_context.sv
rtl/top/mtna_reassembly.sv
rtl/top/mtna_egress_buffer.sv
rtl/top/mtna_egress_reader.sv
rtl/top/mtna_egress.sv
tests/unit/mtna_egress_tb.sv
