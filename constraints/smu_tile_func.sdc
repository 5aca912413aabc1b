# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in function mode, since it changes only while the clocks run at the shift period
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# The timing views are written without drivers and loads, since the top times its own driver into each
# input pin and its own load on each output. A driver's delay would be counted into every arc that starts
# at its port, so the views take slews instead. A load that is set when the parasitics are first timed
# stays in the driver's reduced net, and write_timing_model adds each load of its index to it.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar operands, configuration and reset
# The E4 crossbar cycle runs from a bank read register through the 9:1 crossbar and the route from the far
# bank to the far tile: about 55 ps clock to output, 90 ps of mux, 280 ps of repeated M6/M7 route, 50 ps of
# skew and 25 ps of variation, so the top is given 700 ps and the tile keeps 210 ps for its input register.
set operands [get_ports {op_valid op_data[*] op_half op_query op_walk op_masked op_pos[*] op_last cfg_temp[*] rst_n}]
set_input_delay {*}$outside -max 700 $operands
set_input_delay {*}$outside -min 0 $operands

# results to the merge
# res_* leave straight from registers and cross the die to the merge at the south edge, so the tile gets
# 310 ps after its clock and the top 600 ps.
set results [get_ports {res_valid res_walk res_data[*]}]
set_output_delay {*}$outside -max 600 $results
set_output_delay {*}$outside -min 0 $results

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 469 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 469 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
