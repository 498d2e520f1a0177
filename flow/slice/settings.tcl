# Slice layout settings

# Floorplan
# The outline is frozen at the RTL freeze's size (run W3: 125.820 x 251.640 um at
# 46.0% starting utilization), so a later RTL change raises the starting
# utilization by what it adds; the floorplan log reports that figure. An empty
# core size would size the outline from the netlist at core_utilization.
set core_utilization 0.46
set core_aspect 2.0
set core_size {125.820 251.640}
set site asap7sc7p5t
set macro_halo 2.0
set data_macro fakeram_256x128
set tag_macro fakeram7_64x28
set data_macro_count 4
set tag_macro_count 2

# Pins
set pin_layer M5
set pin_length 0.4
set pin_misc_pitch 0.096
set pin_edge_margin 1.0
set pin_west_prefixes {reg_ reenc_ rst_n scan_}

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20
set tap_reach 30

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
# M5 straps at a quarter of the M6 pitch shorten the rail runs of the densest rows,
# where the first whole sign-off run read 2.2% of static drop
set strap_m5 {width 0.12 spacing 0.072 pitch 1.35 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.593}
# Keep M6 clear along the pin edges, so that the top can reach the M5 pins
# with a via of its own
set pin_edge_band 1.3

# Scan
set scan_chains 8
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_sync_patterns {*sync*.stage[12]*}
set scan_sync_first_patterns {*sync*.stage1*}
set scan_delayed_enable {clk scan_en_delayed}
# Registers that can hold key material or key-derived values shift on the
# delayed enable, so that the first shift cycle clears them
set scan_key_patterns {
  u_slice_regs.*key* u_aes_pad.* u_line_hash.* *.u_line.*
  *tag_mask* *check_mask* *result_mask* u_reenc_seq.snapshot* *.u_hash_feed.g_entry*.hash_input_*
}
set scan_clock_gate_masters {ICG*}
set scan_inverter INVx2_ASAP7_75t_L
set scan_delay_flop DFFHQNx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_max_mean_hop 10.0

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set place_density 0.60
set place_utilization_limit 70
set port_buffer BUFx2_ASAP7_75t_L
set port_strip_density 0.5
set port_strip_least 3.0
set hold_buffer_strip 5.0
set hold_buffer_density 40
set place_again_after_stitch 0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Timing ECO on the routed database
set eco_hold_repair 1
set eco_hold_margin 5
set eco_setup_margin 0
set eco_top_layer M6
