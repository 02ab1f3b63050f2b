set design beam_partition

# FLOORPLAN
# Utilization is (cells + macros) / core area, with the cell area of the synthesized netlist
set utilization 0.56
# The core aims below 2:1 because the die's margins add more to its height than to
# its width, and the die must stay within 1.5:1 to 2:1.
set aspect_ratio 1.9
set site_width 0.054
set row_height 0.27
set core_margin_x 0.54

# The core starts on a common multiple of the row height and the M4 pitch (2.16 um),
# so that the pins of the south macros land on M4 tracks.
set core_margin_y 2.16

# MACROS
set macro_master fakeram_256x64

# Instance pattern, side and orientation. The master has its pins on the west edge, so MY and
# R180 turn them east. North macros are mirrored in y to bring their control pins to the middle.
set macro_sites {
  *u_coeff_e0* north west R180
  *u_coeff_o0* south west MY
  *u_coeff_e1* north east MX
  *u_coeff_o1* south east R0
}
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_distance 25

# PINS
# Pins take slots of 0.192 um from the middle of the east edge outward, alternating M4 and M6
# so that each layer has a pin every 0.384 um. The clock takes the middle slot on M4.
set pin_slot 0.192
set pin_layers {M4 M6}
set pin_track_offset {M4 0.012 M6 0.016}
set pin_length 0.192
set clock_pin clk
set pins_north {rst_n scan_en scan_in scan_out cw_valid cw_addr cw_data}
set pins_south {sym_valid sym_set_valid sym_page sym_beam sym_set sym_data res_valid res_data}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
# The M5 offset keeps every strap pair clear of the macros' inner edges, where a strap that
# straddles the edge gets no via to the macro's supply bars.
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 4
set scan_strip_height 5.4
set port_buffer BUFx2_ASAP7_75t_L

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
