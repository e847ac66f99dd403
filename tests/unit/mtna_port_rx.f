rtl/mtna_pkg.sv
rtl/common/mtna_sync.sv
rtl/common/mtna_async_fifo.sv
rtl/port/mtna_rx_buffer.sv
rtl/port/mtna_fcs.sv
rtl/port/mtna_encoder.sv
rtl/port/mtna_classifier.sv
rtl/port/mtna_policer.sv
rtl/port/mtna_rx_counter.sv
rtl/port/mtna_rx_packer.sv
rtl/port/mtna_port_rx.sv
tests/unit/mtna_port_rx_tb.sv
