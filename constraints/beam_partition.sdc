# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coefficient macro has only a typical view, so its own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Half the period on each side of the pin, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay {*}$outside -max 444.4 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 444.4 $outputs
set_output_delay {*}$outside -min 0 $outputs
