# CLOCK
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: scan_en low selects D at every scan flop and hands the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# SCAN INPUTS
# An SDFH flop samples SI only while SE is high, and this mode holds scan_en low, which the
# testbench asserts through every functional run. The SI setup checks are therefore false here,
# as are those of the partitions' chain inputs. Hold stays: the shift mode needs the same checks.
# Scan flops exist from the flow's scan step on, so synthesis finds none.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  set_false_path -setup -to $scan_inputs
  set_false_path -setup -to [get_pins u_beam*/scan_in*]
}
