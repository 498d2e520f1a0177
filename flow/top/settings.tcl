# Top layout settings

# Floorplan
set slice_master mee_slice
set slice_count 8
set slice_channel 10.0
set west_region 30.0
set east_margin 3.0
set north_strip 15.0
set south_strip 5.0
set slice_halo 3.0
set site asap7sc7p5t

# Pins
set pin_layer M5
set pin_length 0.4
set west_pin_layer M4
set west_pin_pitch 0.192
set west_pin_prefixes {clk pclk rst_n presetn scan_ apb_}

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Power grid
set grid_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strap_m7 {width 0.544 spacing 0.416 pitch 10.8 offset 2.0}
# M8 every 10 um from 3.2 um puts two straps of each rail in the north strip,
# the upper VDD one at y 276.4 um, so that its rows are not fed up M5 alone
set strap_m8 {width 1.6 spacing 1.6 pitch 10.0 offset 3.2}
set strap_m9 {width 1.6 spacing 1.6 pitch 25.0 offset 6.0}
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114
set via_rows_m5_m8 7

# Scan
set scan_slice_chains 8
set scan_top_chains {8 clk 9 pclk}
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_sync_patterns {*sync*.stage[12]* *reset*.stage[12]*}
set scan_sync_first_patterns {*sync*.stage1* *reset*.stage1*}
set scan_delayed_enable {clk scan_en_delayed pclk scan_en_delayed_pclk}
set scan_key_patterns {u_regs.*key* u_regs.*wdata* u_loader.* u_bridge.*key* u_bridge.*wdata*}
set scan_clock_gate_masters {ICG*}
set scan_inverter INVx2_ASAP7_75t_L
set scan_delay_flop DFFHQNx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_L

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.60

# Routing
set signal_layers M2-M7
set clock_layers M6-M7

# Clock tree
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_span 140.0
set clock_delay_buffer BUFx2_ASAP7_75t_L
# The top registers' delay behind the tap is a chain of large buffers at light
# load, whose delay falls from SS to FF about as the slices' clock does. A
# chain of BUFx2 left the top registers 7 ps late at SS and 14 ps early at FF
# (run T12), and the port paths' window lost the sum of both.
set clock_top_delay_buffer BUFx12f_ASAP7_75t_L
set clock_tap_buffer BUFx2_ASAP7_75t_L
set clock_delay_limit 40
set hold_buffer_percent 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 30
set slice_pin_spread_limit 10

# Bumps
set bump_layer M9
set bump_size 16.0
set bump_pitch 50.0

# Timing ECO on the routed database
# Hold repair here cost three times its gain in setup on the port paths,
# whose setup and hold share one window (run T8), so the top leaves it out.
set eco_hold_repair 0
set eco_hold_margin 0

# Repair setup to a small margin, since sign-off read one port path at
# -0.04 ps after this stage had left it at -0.6 ps (run T18)
set eco_setup_margin 3
set eco_top_layer M7
set clock_leaf_masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_leaf_delay_limit 2
set clock_align_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set clock_align_limit 3
set clock_align_offset_limit 4
set late_register_limit 30
# A late register moves onto the branch net only this close to its buffer
set late_register_reach 40

# Sign-off holds every clock pin to 60 ps at typical, and read the pulled
# registers' slew 5% above this stage's slow corner (run W6: 74.8 against
# 71.5 ps)
set eco_clock_slew_limit 55
