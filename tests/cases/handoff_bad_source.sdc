current_design mtna_port
create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {grant_valid}]
set_input_delay 499.8000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {grant_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {nom_valid}]
set_output_delay 499.8000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {nom_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
