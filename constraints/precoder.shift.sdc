# CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift: scan_en high selects SI at every scan flop and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]
