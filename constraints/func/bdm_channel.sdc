# CLOCKS
create_clock -name core_clk -period 8.50 [get_ports core_clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock latency comes from the built tree, once it exists.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
# The late cell derate is 1.09: the 5% on-chip variation plus 4% for aging.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.09
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_transition 0.80 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]
set_max_fanout 8 [current_design]

# TEST CONTROLS
# Functional operation holds scan_en and scan_mode low. Shift paths, the scan
# enable, clock-gate test enables and the reset bypass are timed in the shift
# mode instead.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds scan_mode low, so resets pass their synchronisers.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# CHANNELIZER
set channelizer_inputs [get_ports {chn_valid chn_i[*] chn_q[*] chn_sob chn_eob chn_pilot}]
set_input_delay {*}$core_reference -max 3.80 $channelizer_inputs
set_input_delay {*}$core_reference -min 0.00 $channelizer_inputs

# DECODER
# dec_ready is not registered. It drives the output and skid register enables
# within the same cycle.
set_input_delay {*}$core_reference -max 3.40 [get_ports dec_ready]
set_input_delay {*}$core_reference -min 0.00 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data[*] dec_header dec_last}]
set_output_delay {*}$core_reference -max 3.40 $decoder_outputs
set_output_delay {*}$core_reference -min 0.00 $decoder_outputs

# CORE RESET AND TEST PORTS
set core_test_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 3.80 $core_test_inputs
set_input_delay {*}$core_reference -min 0.00 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max 3.40 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.00 $core_scan_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -max 20.00 $ring_inputs
set_input_delay {*}$ring_reference -min 0.00 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -max 20.00 $ring_outputs
set_output_delay {*}$ring_reference -min 0.00 $ring_outputs

# Chain 7 holds the ring domain.
set_input_delay {*}$ring_reference -max 3.80 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.00 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 3.40 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.00 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# Configuration and status cross as held data behind a four-phase request and
# acknowledge, and the request and acknowledge enter two-flop synchronisers.
# Bound every ring to core path by one core period, so that the data settles
# before the synchronised request can sample it.
set_max_delay 8.50 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The handshake holds the data, so the hold check between unrelated clocks is void.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status and acknowledge cross back the same way, bounded by one core period.
set_max_delay 8.50 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The handshake holds the status, so the hold check between unrelated clocks is void.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
