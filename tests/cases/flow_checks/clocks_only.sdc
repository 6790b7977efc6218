# Clocks without port delays, which leaves the ports unconstrained.
create_clock -name core_clk -period 8.50 [get_ports core_clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]
