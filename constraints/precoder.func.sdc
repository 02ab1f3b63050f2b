# CLOCK
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: scan_en low selects D at every scan flop and hands the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
