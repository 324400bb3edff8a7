# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry twice the OCV of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set fabric_ref [at_mean_arrival hclk]

# MATCH STREAM
set match_inputs [get_ports {match_tdata[*] match_tvalid match_tuser match_tlast}]
set_input_delay {*}$core_ref -max 530 $match_inputs
set_input_delay {*}$core_ref -min 0 $match_inputs
set_output_delay {*}$core_ref -max 530 [get_ports match_tready]
set_output_delay {*}$core_ref -min 0 [get_ports match_tready]

# POSE STREAM AND INTERRUPT
set_input_delay {*}$core_ref -max 470 [get_ports pose_tready]
set_input_delay {*}$core_ref -min 0 [get_ports pose_tready]
set pose_outputs [get_ports {pose_tdata[*] pose_tvalid pose_tlast pose_tuser irq}]
set_output_delay {*}$core_ref -max 470 $pose_outputs
set_output_delay {*}$core_ref -min 0 $pose_outputs

# AHB-LITE
# The fabric reset is synchronous to hclk and is timed like an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] hresetn}]
set_input_delay {*}$fabric_ref -max 1250 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_ref -max 1250 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# CORE RESET
# rst_n is asynchronous and, with test_mode low, reaches only the first flop of the
# reset synchronizer. The bound keeps its wire within one core period, and the hold
# check is dropped because the synchronizer resolves either arrival. The zero input
# delay only gives the timer a start point, and the bound replaces its setup check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TEST PORTS
# Chains 0 to 6 shift on clk and chain 7 on hclk. The ports carry no function in this
# mode and get half a core period.
set_input_delay {*}$core_ref -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_ref -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_ref -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ref -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous and meet only in the request handshake and the core
# reset state. Every crossing ends on a synchronizer's first stage or on a register
# held stable by the handshake, so the wire is bounded to one core period and hold
# is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
