set design precoder

# LIBRARIES
# The partitions are timed by their abstract views, one Liberty per corner.
set partition_views build/beam_partition

proc read_top_libraries {corner} {
  global partition_views partition_master
  read_libraries $corner
  read_liberty $partition_views/${partition_master}_$corner.lib
}

# CONSTRAINTS
# The flow leaves scan_en free so that repair buffers its fanout and sees hold on the shift
# paths. Its setup at the functional period is false, because the functional mode holds it low
# and the shift mode runs at 10 ns. Its hold to the scan flops and clock gates is repaired from
# the hold stage on, since flat timing judges it in the shift mode.
# TREE ROOT RULES
# The tree builder gives each tree's root net a rule of double spacing (CTS_NDR_*). Of its 166
# roots, 72 lie behind the tracker's clock gates in the band's most crowded block, where 44% of
# the detailed route's markers stood (run 16). The route stage takes these rules off before its
# global route: the first pass then took 2 h 23 min of CPU against 4 h 17 min, for 12,937
# markers against 13,834, and its global route read +1.8 ps at SS against +3.2. The trunk keeps
# its own rule (clock_trunk). The flow's timing has no coupling, so the spacing counts only
# through the paths that the wires take.
proc clear_tree_root_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  return $cleared
}

proc read_top_flow_constraints {design} {
  read_flow_constraints $design
  set_false_path -setup -from [get_ports scan_en]
}

# FLOORPLAN
# Two columns of four partitions flank the spine. Row 0 is the north row, and each row lists
# its west and east instance. West instances stand R0 and east ones MY, so that every signal
# pin, on the partition's east edge, faces the spine.
set partition_master beam_partition
set partition_rows {
  {u_beam0 u_beam1}
  {u_beam2 u_beam3}
  {u_beam4 u_beam5}
  {u_beam6 u_beam7}
}
set site_width 0.054
set row_height 0.27

# Instance x lies on the site grid and instance y on 0.192 um, the common pitch of M4 and M6,
# so that the partition pins of both orientations land on the top's tracks.
set instance_pitch_y 0.192
set core_margin_x 0.54
set core_margin_y 2.16

# Widths in sites: spine (186 sites, 10.044 um) and the strip beside each outer column
set spine_sites 186
set side_sites 40

# The row channel makes the row pitch 140.16 um, a multiple of 0.192.
set row_channel 3.0

# The south band holds the input stage, the register port, the tracker and the update engine
# with its macros. Its 227 rows came from its cells after the scan swap and the macros at 58%
# of the band, and are fixed with the outline at RTL freeze. The north band holds the output
# stage under the result pins.
set south_units {u_input u_writes u_registers u_tracker u_engine}
set south_band_rows 227
set south_utilization 0.58
set north_band 5.4

# MACROS
# The engine's macros sit in the south band's corners, flush with the core's south edge. The
# master has its pins on its west edge, so the west macro is mirrored to face them east.
set macro_master fakeram_256x64
set macro_sides {west MY east R0}
set macro_halo_x 2.16
set macro_halo_y 1.08

# Partitions keep the top's cells half a micron off their edges.
set partition_halo_x 0.54
set partition_halo_y 0.54
set tap_distance 25

# PINS
# Pins take slots of 0.192 um from the middle of the spine outward, alternating the vertical
# layers M5 and M7, each on its own track offset. Symbols go west of the clock, with reset and
# scan beyond them, and the register port east of it. Results leave on the north edge.
set pin_slot 0.192
set pin_layers {M5 M7}
set pin_track_offset {M5 0.012 M7 0.016}
set pin_width {M5 0.024 M7 0.032}
set pin_length 0.192
set clock_pin clk
set pins_south_west {s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tdata s_axis_tready rst_n scan_en scan_in scan_out}
set pins_south_east {reg_req reg_we reg_addr reg_wdata reg_rdata reg_ack reg_irq}
set pins_north {m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}

# POWER GRID
# M1 and M2 rails, M5 and M6 straps over the top's own cells as in the partition, M7 straps
# over everything, and an M8 and M9 mesh. The supply pins are the M9 straps.
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0}

# The IR analysis feeds each partition supply pin at its middle, so a pair of M7 straps runs
# over the middle of each partition column. Without them the nearest strap was 2.5 um away
# along the pin's M6, and the worst partition pin read 9.5 mV instead of 6.3 mV.
set strap_m7_partition {-width 0.544 -spacing 0.256}

# M8 and M9 carry power only, so they are as dense as the wide-metal rules allow. Straps of
# 1 um or more and over 1.8 um of parallel run need 1.0 um of spacing, and M8 is at most 2.0 um
# wide. M9 is 1.7 um on a 5.4 um pitch, so that the 43.2 um bump columns fall on eight pitches
# and every bump pad sees the same straps.
set strap_m8 {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0}
set strap_m9 {-width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0}
set supply_pin_layer M9

# PLACEMENT
# The south band holds the engine, the tracker and the register port at about 50% of its free
# area, and timing-driven repair adds a fifth. At 0.6 the placer spread 900 engine cells up the
# spine (up to 120 um); at 0.75 only 17 stood more than 40 um above the band, and no 5 um bin
# passed 85% (run 13).
set place_density 0.75
set tie_separation 0.5

# SCAN
# Top chain k runs from scan_in[k] through the four chains of u_beam(k) in turn, then through a
# lockup latch to the top's own flops of chain k, and on to scan_out[k]. A chain that passes from
# one band of the clock tree into another (the south band or a row) does so through another
# lockup latch.
set scan_chains 8
set scan_strip_height 5.4
set port_buffer BUFx2_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_repeater BUFx4_ASAP7_75t_L
set scan_repeater_step 60.0

# ROUTING
# Partitions route up to M6 and the top up to M7. M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# CLOCK TREE
# A chain of large buffers runs up the spine from the clock pin, at most clock_trunk_step apart
# and with one at the height of each row's partition clock pins. Near 100 um a step costs the
# least delay for its length on M5 (about 0.38 ps/um at SS, against 0.54 at 46 um). A tap hangs on the chain at each
# row and feeds a driver for each of the row's two partition clock pins, a head for the row's
# ungated registers and one for its clock gates. The south band's tap hangs on the root. The
# partitions' own insertion delay comes from their Liberty views. Trunk, taps and drivers are
# SLVT, the fastest flavour, since they set the insertion delay of the whole tree.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_step 100.0
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_partition_buffer BUFx16f_ASAP7_75t_SL
set clock_head_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 25

# Every group of registers (the ungated registers of a head, those behind each clock gate, the
# port registers of each partition) is brought to the latest head's or partition's mean arrival
# by delay buffers ahead of its head, gate or partition driver, and then each early leaf.
set clock_delay_buffer BUFx4_ASAP7_75t_R

# The last buffer of a chain at a leaf drives that leaf's registers, some of them far apart.
set clock_leaf_buffer BUFx8_ASAP7_75t_L

# A leaf net whose sinks see more slew than this at SS, in ps, or spread over more than
# clock_leaf_extent um (half perimeter), is cut into groups at most clock_leaf_span um across,
# each behind a leaf buffer (sign-off allows 60 ps at TT).
set clock_leaf_slew 50.0
set clock_leaf_span 20.0
set clock_leaf_extent 60.0
set clock_delay_step 32.0
set clock_balance_passes 3

# The engine macros' inputs need 50 ps of hold, so their clock leads the registers.
set macro_clock_pin clk
set macro_clock_lead 80
set macro_clock_buffer BUFx4_ASAP7_75t_L

# CORNERS
# Repair after the tree sees the slow and the fast corner in one session, the partitions by
# their view of each corner.
proc read_top_corner_libraries {corners} {
  global library_dir partition_views partition_master
  define_corners {*}$corners
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
      foreach {group date} $groups {
        set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
          error "no single Liberty file for $group $flavour $corner"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
    read_liberty -corner $corner $partition_views/${partition_master}_$corner.lib
  }
}

# The platform estimates clock wires at the mean of all layers. The tree runs on M5 and above.
proc set_clock_wire_estimate {} {
  set_wire_rc -clock -layer M5
}

proc report_corner_timing {corners} {
  foreach corner $corners {
    puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# The partition's insertion delay at a corner: the max clock tree path of its view's clock pin
proc partition_insertion {corner} {
  global partition_views partition_master
  set channel [open $partition_views/${partition_master}_$corner.lib]
  set text [read $channel]
  close $channel
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)}
  if {![regexp $pattern $text -> value]} {
    error "no max clock tree path in the $corner view"
  }
  return $value
}

# HOLD AFTER GLOBAL ROUTE
# Hold at both corners on global routes, with a margin for flat timing at the partition pins
# and for the step to extracted wires, and a setup margin kept at the slow corner
set grt_hold_margin 6
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_delay 10.0
