# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Scan shift holds the scan enable and the test mode high, which opens every clock
# gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on hclk. The tester gets a fifth of the shift
# period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref -max 2000 $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max 2000 $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$fabric_ref -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ref -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# With the synchronizer bypassed, rst_n drives the core's synchronous reset directly
# and is timed as a tester input on clk.
set_input_delay {*}$core_ref -max 2000 [get_ports rst_n]
set_input_delay {*}$core_ref -min 0 [get_ports rst_n]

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
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] hresetn}]
set_input_delay {*}$fabric_ref -max 1250 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_ref -max 1250 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# CLOCK CROSSINGS
# No chain mixes the clocks, so shift paths never cross. The functional crossings keep
# the bound of the functional mode, with no hold check, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
