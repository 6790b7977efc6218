# CLOCKS
# The tester drives both clocks at 25 MHz while the chains shift.
create_clock -name core_clk -period 40.00 [get_ports core_clk]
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
# scan_en is left free and timed as a port, so its net to every scan enable
# and clock-gate test enable is checked at slow and fast for setup and hold.
# The functional and the shift paths of each scan flop are then timed
# together at the tester period.
# Test mode takes the resets from the ports and bypasses their synchronisers.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {core_rst_n chn_valid chn_i[*] chn_q[*] chn_sob chn_eob chn_pilot dec_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 20.00 $core_inputs
set_input_delay {*}$core_reference -min 0.00 $core_inputs
set core_outputs [get_ports {dec_valid dec_data[*] dec_header dec_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max 20.00 $core_outputs
set_output_delay {*}$core_reference -min 0.00 $core_outputs

# RING PORTS
# Chain 7 holds the ring domain.
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring_reference -max 20.00 $ring_inputs
set_input_delay {*}$ring_reference -min 0.00 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring_reference -max 20.00 $ring_outputs
set_output_delay {*}$ring_reference -min 0.00 $ring_outputs

# SCAN ENABLE
# scan_en reaches the flops and clock gates of both domains, so it carries the
# 20 ns budget against each clock. The tester holds it for a whole period
# around both clocks' edges, so its paths to the other clock's flops are
# bounded at the 40 ns period instead of the one core period of the
# crossings below.
set_input_delay {*}$ring_reference -max 20.00 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0.00 -add_delay [get_ports scan_en]
set_max_delay 40.00 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 40.00 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# CLOCK CROSSINGS
# The tester clocks are not phase aligned, and no chain mixes the domains. Keep
# the functional bound of one core period on every ring to core path.
set_max_delay 8.50 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The handshake holds the data, so the hold check between the clocks is void.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring paths keep the same bound.
set_max_delay 8.50 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The handshake holds the status, so the hold check between the clocks is void.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
