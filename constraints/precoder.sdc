# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coefficient and matrix macros have only a typical view, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SYMBOL STREAM
# The modulator and the pulse shaper adjoin the block.
set_input_delay {*}$outside -max 356 [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata* s_axis_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata* s_axis_tuser*}]
set_output_delay {*}$outside -max 356 [get_ports {s_axis_tready m_axis_*}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready m_axis_*}]

# REGISTER PORT
# The host bridge lies across the die.
set_input_delay {*}$outside -max 490 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 490 [get_ports {reg_rdata* reg_ack reg_irq}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rdata* reg_ack reg_irq}]

# RESET AND SCAN
set_input_delay {*}$outside -max 444.4 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# The scan inputs reach the partitions of every row without a register, over repeated routes
# along the spine, so their budget is a quarter of the functional period. The same delays stand
# in the shift mode, whose clock period is 10 ns.
set_input_delay {*}$outside -max 222.2 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 222.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
