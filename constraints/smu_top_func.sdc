# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en is held low in function mode, since it changes only while the clocks run at the shift period
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# map stream
set map_inputs [get_ports {map_tvalid map_tdata[*] map_tuser[*] map_tlast}]
set_input_delay {*}$core_outside -max 420 $map_inputs
set_input_delay {*}$core_outside -min 0 $map_inputs
set_output_delay {*}$core_outside -max 420 [get_ports map_tready]
set_output_delay {*}$core_outside -min 0 [get_ports map_tready]

# keypoint stream
set kp_inputs [get_ports {kp_tvalid kp_tdata[*] kp_tuser[*] kp_tid[*] kp_tlast}]
set_input_delay {*}$core_outside -max 420 $kp_inputs
set_input_delay {*}$core_outside -min 0 $kp_inputs
set_output_delay {*}$core_outside -max 420 [get_ports kp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports kp_tready]

# match stream
set match_outputs [get_ports {match_tvalid match_tdata[*] match_tlast}]
set_output_delay {*}$core_outside -max 375 $match_outputs
set_output_delay {*}$core_outside -min 0 $match_outputs
set_input_delay {*}$core_outside -max 375 [get_ports match_tready]
set_input_delay {*}$core_outside -min 0 [get_ports match_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, chain 16 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 469 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# These inputs run straight to the tiles, which take them 469 ps after the clock, so the port keeps
# 150 ps and the route to the farthest tile (346 ps at SS to u_tile3 after the tree of top-route-e) the rest.
set_input_delay {*}$core_outside -max 150 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 469 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers only, so they are bounded to one core cycle
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the synchronizers' first stages take an asynchronous edge, so these inputs have no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# configuration words cross to clk held behind a synchronized toggle, so one core cycle bounds them
set_max_delay 938 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# status words and the acknowledge cross back to pclk the same way, with the same bound
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the two clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# nor from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
