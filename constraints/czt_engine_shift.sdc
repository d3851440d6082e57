# ==============================================================================
# czt_engine_shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 40.000 [get_ports clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan mode high in shift, so the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The radar reset is held inactive from its pin during shift.
set_case_analysis 1 [get_ports rst_n]
# The ring reset is held inactive from its pin during shift.
set_case_analysis 1 [get_ports ring_rst_n]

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
# clk: reset, stream and scan ports
# ------------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

# Chains 0 to 15 shift on clk, chain 16 on ring_clk.
set clk_inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_mode scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$clk_outside -max 18.0 $clk_inputs
set_input_delay {*}$clk_outside -min  0.0 $clk_inputs

# Scan enable is left free, so that the shift paths, the capture paths and
# the switch between them are timed at the test clock. It also reaches the
# chain on ring_clk, and is timed there with the same budget.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 18.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min  0.0 -add_delay [get_ports scan_en]

set clk_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_outside -max 18.0 $clk_outputs
set_output_delay {*}$clk_outside -min  0.0 $clk_outputs

# ------------------------------------------------------------------------------
# ring_clk: reset and register ring ports
# ------------------------------------------------------------------------------
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[16]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ------------------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------------------
# The chains are stitched within one clock each, so in shift only the
# functional synchronizer paths cross, and in capture also the held words
# behind them. Scan enable, timed against both clocks, also reaches each
# clock's registers from the other's reference and keeps these bounds there.
# Radar to ring is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to radar: the same synchronizer paths in the other direction.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Capture pulses the two clocks in turn, never together, so radar to ring paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Capture pulses the two clocks in turn, never together, so ring to radar paths have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
