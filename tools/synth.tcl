source flow/settings.tcl
set out_dir $env(SYNTH_OUT)
set thread_count $env(FLOW_THREADS)

# LIBRARIES
# The first library sets the time unit, so the cells come before the SRAM views.
read_liberty {*}$env(SYNTH_LIBS)

set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names and polarity so that equivalence and the scan swap can
# follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $thread_count

# DESIGN
read_rtl -top p3p_ransac -parameter LANES=$env(LANES) {*}$env(SYNTH_RTL)

# The register file is built as a level of its own, in place with the whole design's
# timing, so that every one of its cells carries the u_regfile. prefix in the flat
# netlist and the register-file report can count them.
set_keep_hierarchy -in_place regfile
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/p3p_ransac.v
report_results
report_cell_usage
report_design_area
report_checks -path_count 5
report_wns
report_tns
