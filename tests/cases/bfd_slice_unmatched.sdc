# A budget on a port that the slice does not have
set_input_delay -clock core_clk 650 [get_ports rec_length*]
