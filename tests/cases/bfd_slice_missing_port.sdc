# Slice constraints with a port that the slice lacks

create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 520 -clock core_clk -max [get_ports rec_length*]
