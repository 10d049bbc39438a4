# Karoo-FDE scan shift mode (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Every scan flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit has only a typical view of the macros, so they get twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# samples, west edge
set_input_delay {*}$core_outside -max 450 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0 [get_ports smp_*]

# coefficient port, north edge
set_input_delay {*}$core_outside -max 560 [get_ports {coef_valid coef_first coef_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {coef_valid coef_first coef_data[*]}]
set_output_delay {*}$core_outside -max 560 [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0 [get_ports coef_ready]

# soft symbols, east edge
set_output_delay {*}$core_outside -max 500 [get_ports {sym0_* sym1_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {sym0_* sym1_*}]

# register ring, south edge
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# scan ports, south edge: chains 0 to 7 on clk, chain 8 on the ring clock
# The specification sets them no budget, so each way gets 40% of the period.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max 4000 $core_chain_ends
set_output_delay {*}$core_outside -min 0 $core_chain_ends
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n asserts asynchronously and its synchronizer's clear forces coef_ready
# low at once. We keep the functional bound of 1,111 ps, output budget
# included, and the synchronizer times the release.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# rst_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously into the ring's synchronizer only, so we
# bound it to one ring period
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to every clock
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Both clocks shift at 100 MHz but stay asynchronous. We keep the functional
# bound of 1,111 ps on the configuration, which the core takes through the
# request synchronizer.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core: the clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the sticky status flags each enter a ring synchronizer,
# with the functional bound of 1,111 ps
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring: the clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
