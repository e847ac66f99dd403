set top $env(TOP)
set out_dir $env(BUILD)
set report_dir $env(BUILD)/reports

set_thread_count $env(THREADS)

# LIBRARIES
# LVT comes first, so flops and buffers default to it; RVT and SLVT are mixed in by slack.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
# Sign-off pairs registers by name with the RTL, so none may be dropped or merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $top -include [file dirname [lindex $env(RTL_FILES) 0]]
foreach blackbox $env(BLACKBOXES) {
  read_rtl -blackbox $blackbox
}
read_rtl {*}$env(RTL_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $env(SDC_DIR) $env(SDC)

# CLOCK GATES
# Enabled registers of eight bits or more get an integrated clock gate. Its SE pin comes out tied low and is
# moved onto scan_en in the scan stage, so that every register shifts in shift mode.
unset_dont_use ICGx1_ASAP7_75t_R
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# BUILD
# The inner stages and the hints guide the equivalence check of the final netlist.
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/1_synth.v

# REPORTS
file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $report_dir/synth_paths.txt
report_results
report_wns
report_tns
