rtl/mtna_pkg.sv
rtl/common/mtna_ram_256x128.sv
rtl/common/mtna_ram_256x32.sv
rtl/common/mtna_rf_128x64.sv
macros/fakeram_256x128.sv
macros/fakeram7_256x32.sv
macros/fakeregfile_128x64.sv
rtl/top/mtna_ingress_free_map.sv
rtl/top/mtna_ingress_buffer.sv
rtl/top/mtna_queue_descriptors.sv
rtl/top/mtna_slot_scheduler.sv
rtl/top/mtna_repacker.sv
rtl/top/mtna_table_check.sv
rtl/top/mtna_calendar.sv
rtl/top/mtna_ingress.sv
tests/unit/mtna_ingress_tb.sv
