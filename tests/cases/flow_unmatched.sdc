# A port that the partition does not have
set_input_delay -clock core_clk 100 [get_ports sym_strobe]
