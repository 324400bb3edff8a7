source flow/settings.tcl
source flow/corners.tcl

# A port register whose clock comes six buffers late, for the port clock report.
read_db $env(PORT_CLOCK_DB)
set pin {u_pose_emit.pose_tdata[10]$_DFFE_PP_/CLK}
for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name late_clock_$stage -net_name late_clock_$stage
}
write_db $env(BAD_DB)
