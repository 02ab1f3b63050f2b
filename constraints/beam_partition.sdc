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
# Revised once from run 12's flat timing: the worst of the eight contexts, with 45 ps
# each way for the top's clock work still to come. Every port is registered at its pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Symbol stream
set_input_delay {*}$outside -max 410 [get_ports sym_*]
set_input_delay {*}$outside -min -30 [get_ports sym_*]

# Coefficient writes
set_input_delay {*}$outside -max 420 [get_ports cw_*]
set_input_delay {*}$outside -min -30 [get_ports cw_*]

# Results into the gather stations, which capture up to 37 ps after the mean arrival here.
# The data's hold delay at SS leaves no room for the valid bit's longer route, so the two get
# budgets of their own.
set_output_delay {*}$outside -max 385 [get_ports {res_data[*]}]
set_output_delay {*}$outside -min -85 [get_ports {res_data[*]}]
set_output_delay {*}$outside -max 495 [get_ports res_valid]
set_output_delay {*}$outside -min -65 [get_ports res_valid]

# Reset
set_input_delay {*}$outside -max 495 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
# The spine's chain routes need more than the functional allowance only in the shift mode,
# whose clock is ten times slower.
set scan_in_max 410
set scan_out_max 410
if {[get_property [get_clocks core_clk] period] > 5000} {
  set scan_in_max 740
  set scan_out_max 430
}
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -90 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 410 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
