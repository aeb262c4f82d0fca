# Equalizer top settings by stage

# Synthesis. The slices are hardened blocks, read here as black boxes.
set top_module weq_top
set macros {fakeram7_256x32 weq_slice}
set black_boxes {weq_slice}
# Synthesis buffers to release 1.0's 150 ps transition limit, as placement
# does. Its wires are guesses by fanout, and at the constraints' 100 ps it
# built the slice of some 1,900 more cells for edges that placement sets
# anew.
set synthesis_max_slew 150

# Floorplan. The die follows from the slice outline: two rows of slices
# around the spine, with channels between them and at the die edges.
set block_master weq_slice
# The spine's routing has room at 75 um, but its placement packed bins
# beside it above the floorplan check's limit at 278 and 285 rows. 292 rows
# served release 1.0, and with release 1.1's gates and strobes ten bins came
# to 74.1 to 76.1% after placement's setup repair; 300 rows (81.0 um) put
# the densest at 73.1%.
set spine_rows 300
# The slices' pins reach their tracks 13 rows from the die edge. At 15 rows
# the slices moved two rows down to their tracks, and the spine's rows and
# side pins, which follow these settings, were two rows off the real spine.
set edge_rows 13
set edge_sites 74
set middle_sites 148
set channel_row_gap 20
set core_margin 0
set signal_layers M2-M7
set clock_layers M4-M7

# Pins. Samples and scan inputs enter on the west edge and symbols and scan
# outputs leave on the east edge, all within the spine; the ring and its
# clock sit on the north edge over the channel between the upper slices.
set side_pin_layers {M4 M6}
set side_pin_spacing {3 3}
set north_pin_layers {M5 M7}
set north_pin_spacing {2 2}
set west_pins {smp_valid smp_sof smp_xi* smp_xq* smp_yi* smp_yq*}
set west_control_pins {core_clk core_rst_n scan_en test_mode}
set east_pins {sym_valid sym_sof sym_xi* sym_xq* sym_yi* sym_yq*}
set ring_pins {ring_in_valid ring_in_data* ring_clk ring_rst_n ring_out_valid ring_out_data*}

# Macro placement. The pilot memories sit at the east end of the spine, one
# against its north side and one against its south side, pins facing west.
set slice_places {
    u_slice0 {west north R0}
    u_slice1 {east north R0}
    u_slice2 {west south MX}
    u_slice3 {east south MX}
}
set sram_master fakeram7_256x32
set sram_east_gap 12.0
set sram_spacing 12.0
set macro_halo 2.0
set pin_edge_keepout 0.3
set pin_edge_keepout_layers {M4}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid. M1 rails and M5/M6 stripes in the spine, an M8/M9 mesh over
# the die, and M7 straps down to the slices' M6 supply pins.
set rail_width 0.018
set stripe_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set stripe_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set stripe_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
# The mesh also carries the four slices' 240 mW down to their pins. With
# 1.6 um straps every 21.6 um it dropped 30 mV there, so the straps are as
# wide as the rules allow (2 um) at half the pitch.
set stripe_m8 {width 2.0 spacing 1.4 pitch 10.8 offset 4.0}
set stripe_m9 {width 2.0 spacing 1.4 pitch 10.8 offset 4.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# Scan: pins 0 to 35 carry the slices' chains, 36 to 51 the top's core
# chains and 52 its ring chain.
set core_chain_base 36
set core_chains 16
set ring_chain 52
set max_chain_length 1000
set max_chain_spread 0.10
set scan_flops {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_inverter INVx2_ASAP7_75t_L

# Placement. Clocks and the static test controls get no port buffer.
set port_buffer BUFx2_ASAP7_75t_L
set unbuffered_ports {core_clk ring_clk scan_en test_mode}
set place_density 0.62
# The top keeps the repairs of timing-driven global placement. Without them,
# on the 300-row spine, its global route ended at -28.8 ps (-1.3 ps with them
# on 292 rows), and one bin by the pilot memories came to 77.4%.
set place_keep_repairs_below 1
# Placement repairs slews on wires that it still draws long. At the 100 ps
# limit of the constraints the first timing-driven repair grew the slice's
# cells by a fifth in buffers, and the setup repair after legalization added
# 14,000 more, so both placement steps work to the 150 ps of release 1.0,
# and the steps from the clock tree on hold every edge to the flow's own
# limit below.
set placement_max_slew 150
set setup_margin 0
set report_paths 20

# Clock tree. Clock wires are estimated on M5, and the pilot memories get
# leaf buffers of their own after the tree is built. The slices' clock pins
# are sinks of the tree, which counts their own insertion delay from their
# timing views and so balances the spine against the slices' registers.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60
set clock_wire_reach 100
set clock_trunk_reach 60
set leaf_clocked_macros {fakeram7_256x32}
set block_clock_pin core_clk
set block_clock_buffer BUFx12f_ASAP7_75t_L
set block_clock_levels_up 1

# Repair after the clock tree, with the slice's margins. Wires over the
# slices get no extra repair against switching neighbours, which no limit
# asks for and which buffered some 20,000 spine nets on the first routes.
set hold_margin 5
set flow_max_slew 95
set setup_repair_options {-few_cells}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair_wires_over_blocks 0

# ECO on the routed database. Sign-off's extraction read the worst spine
# crossing 1.7 ps later than the flow's own, so the last repair aims 5 ps
# past the constraints.
set eco_setup_margin 5
set flop_swap_slack 40
# The last repair also takes small gains, since it ended 1.3 ps short
# without them.
set eco_every_gain 1

# Finish
set filler_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
set gds_allow_empty {fake.*}
