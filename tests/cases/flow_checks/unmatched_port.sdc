# A port delay on a name that the block does not have.
set_input_delay -clock core_clk -max 3.80 [get_ports chn_valid_late]
