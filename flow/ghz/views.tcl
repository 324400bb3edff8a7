source flow/ghz/settings.tcl
source flow/ghz/back_settings.tcl
source flow/corners.tcl
set flow_dir $env(FLOW_DIR)
set views_dir $env(VIEWS_DIR)
set_thread_count $env(FLOW_THREADS)

read_db $flow_dir/final.odb

# ABSTRACT
# Every layer in use is blocked over the whole die, so the top routes nothing across
# the macro and meets it at the edge pins and the M9 supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/p3p_ransac.lef

# NETLISTS
# The logical netlist leaves out taps, fillers and decaps for simulation, timing and
# equivalence. The physical one keeps every cell and its supply pins for LVS.
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]
write_verilog -remove_cells $physical_cells $views_dir/p3p_ransac.v
write_verilog -include_pwr_gnd $views_dir/p3p_ransac.pg.v
