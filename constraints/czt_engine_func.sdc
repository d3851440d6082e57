# ==============================================================================
# czt_engine_func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period  6.667 [get_ports clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan mode low in functional mode, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low in functional mode, so every flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and variation
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: stream ports
# ------------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$clk_outside -max 2.7 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs

set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max 3.0 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# ------------------------------------------------------------------------------
# clk: scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 15 run on clk. Chain 16 runs on ring_clk and is timed there.
set scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$clk_outside -max 2.7 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_outside -max 3.0 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# ------------------------------------------------------------------------------
# clk: radar reset
# ------------------------------------------------------------------------------
set_input_delay {*}$clk_outside -max 2.7 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]

# rst_n is asynchronous and only reaches the radar reset synchronizer, so its
# path is bounded to one radar clock period instead of a recovery check.
set_max_delay -ignore_clock_latency 6.667 -from [get_ports rst_n]
# Assertion of rst_n is asynchronous, so there is no hold or removal window.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# ring_clk: register ring ports
# ------------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ------------------------------------------------------------------------------
# ring_clk: ring reset
# ------------------------------------------------------------------------------
set_input_delay {*}$ring_outside -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min  0.0 [get_ports ring_rst_n]

# ring_rst_n is asynchronous and only reaches the ring reset synchronizer, so
# its path is bounded to one ring clock period instead of a recovery check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
# Assertion of ring_rst_n is asynchronous, so there is no hold or removal window.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------------------
# Radar to ring: toggles into two-stage synchronizers and held words behind the
# four-phase handshake, bounded to one radar clock period.
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to radar: the same handshake in the other direction, same bound.
set_max_delay -ignore_clock_latency 6.667 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so radar to ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so ring to radar paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
