set_cmd_units -time ps -capacitance fF
source constraints/aoa_period.sdc

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# SHIFT
# Scan shift holds scan_en high, which also turns the SRAMs off and opens every register clock gate.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% each way in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the sign-off command's SDC procedures measure.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# INGEST
set ingest_inputs [get_ports {cir_data[*] cir_valid cir_last}]
set_input_delay {*}$core_arrival -max 4500 $ingest_inputs
set_input_delay {*}$core_arrival -min 0 $ingest_inputs
set_output_delay {*}$core_arrival -max 4000 [get_ports cir_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cir_ready]

# REPORT
set_input_delay {*}$core_arrival -max 4500 [get_ports rpt_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay {*}$core_arrival -max 4000 $report_outputs
set_output_delay {*}$core_arrival -min 0 $report_outputs

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -max 4500 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -max 4500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# SCAN
set_input_delay {*}$core_arrival -max 4500 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Chains of the ring domain use the scan ports beside the ring's pins, and all other chains the core clock.
set ring_scan_in [get_ports {scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set ring_scan_out [get_ports {scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
  scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core_arrival -max 4500 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max 4500 $ring_scan_in
set_input_delay {*}$ring_arrival -min 0 $ring_scan_in
set_output_delay {*}$ring_arrival -max 4000 $ring_scan_out
set_output_delay {*}$ring_arrival -min 0 $ring_scan_out

# RESETS
# rst_n enters only its synchronizer's first stage and is timed like any other core input, with the clock's latency
# counted at both ends, as in function mode.
set_input_delay {*}$core_arrival -max 4500 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]

# ring_rst_n enters the ring's reset synchronizer and the core's synchronizer of the ring reset, and nothing else.
# One ring period bounds both, since each synchronizer only needs the edge to arrive within a few of its cycles.
set_input_delay {*}$ring_arrival -max 4500 [get_ports ring_rst_n]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

# CROSSINGS
# The ring request and the committed registers reach the core through a synchronized four-phase handshake, so the
# data is stable for several core cycles; one core period of function mode bounds the skew across the word.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The handshake leaves no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge and the status snapshot go back to the ring through its synchronizer, bounded like the forward
# direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists in this direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
