# Symbol slice settings by stage

# Synthesis
set top_module weq_slice
set macros {fakeregfile_32x46}
set black_boxes {}
# Synthesis buffers to release 1.0's 150 ps transition limit, as placement
# does. Its wires are guesses by fanout, and at the constraints' 100 ps it
# built the slice of some 1,900 more cells for edges that placement sets
# anew.
set synthesis_max_slew 150

# Floorplan. The outline is a 2:1 rectangle of whole rows and sites at the
# partition utilization of 66%: the routed slice at RTL freeze held 8,393 um2
# of cells, taps and register files, and 8,393 / 0.66 = 12,717 um2, so 295
# rows of 2,950 sites give 159.3 x 79.65 um (12,688 um2).
set core_rows 295
set core_sites 2950
set core_margin 0
set target_utilization 0.66
set signal_layers M2-M6
set clock_layers M4-M6

# Pins. Four stream bands west to east (XI, XQ, YI, YQ) with a central strip
# between XQ and YI for phase, symbol and control pins.
set streams {xi xq yi yq}
set center_strip_width 12.0
set south_pin_layers {M3 M5}
set south_pin_spacing {2 2}
set west_pin_layer M4
set west_pin_spacing 3
set west_pin_start 2.0
# Pins at a die corner leave the router no room to reach them.
set pin_corner_gap 1.0
set ring_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}

# Macro placement. Each band's register file sits above its window pins,
# its pins towards the central strip.
set sram_master fakeregfile_32x46
set sram_edge_gap 4.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set stripe_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set stripe_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set stripe_m5_sram {width 0.312 spacing 0.096 pitch 1.08 offset 0.3}
set supply_pin_layer M6
set supply_pin_segment 10.8

# Scan
set core_chain_base 0
set core_chains 8
set ring_chain 8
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
# Without the kept repairs of global placement (below), detailed placement's
# buffers and sizing packed 15 bins to 74.0 to 77.1% at a target of 0.68;
# at 0.64, just above the cells' share of the rows, the densest holds 73.3%.
set place_density 0.64
# Placement repairs slews on wires that it still draws long. At the 100 ps
# limit of the constraints the first timing-driven repair grew the slice's
# cells by a fifth in buffers, and the setup repair after legalization added
# 14,000 more, so both placement steps work to the 150 ps of release 1.0,
# and the steps from the clock tree on hold every edge to the flow's own
# limit below.
set placement_max_slew 150
# Timing-driven global placement buffers and sizes at overflows of 0.3 and
# 0.18, while wires are still drawn long, and kept those repairs: 725 um2 of
# buffers (10.8% of the cells), mostly taken out or made small again later,
# and the routed slice stood at 66.6%. The slice keeps none of them, so
# detailed placement repairs on spread cells, and it routes at 65.5%.
set place_keep_repairs_below 0
set setup_margin 0
set report_paths 20

# Clock tree. Clock wires are estimated on M5, where the trunks run, and the
# tree is bounded well inside the 60 ps skew limit because sign-off holds the
# port registers to 30 ps around the mean arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 60
set clock_wire_reach 100
set clock_trunk_reach 60
set leaf_clocked_macros {fakeregfile_32x46}

# Repair after the clock tree. Flat timing reads hold inside a slice up to
# 5 ps worse than the slice alone, so hold is repaired 5 ps beyond the
# constraints' 10 ps of uncertainty. The layout steps hold data edges to
# 95 ps, 5 ps inside the constraints' 100 ps limit. A repair_design margin
# alone did not hold, because later hold padding with weak cells slowed
# edges again.
set hold_margin 5
set flow_max_slew 95

# Setup repair changes a few cells at a time. Under the 95 ps slew limit,
# its pass that sizes every cell at once grew the cell area by several
# percent to mend misses of a few picoseconds.
set setup_repair_options {-few_cells}

# Hold padding may use the kit's delay cells, which the general list bars
# along with the other weak cells, because they give more delay for their
# area than buffers do.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ECO on the routed database, with the top's setup margin
set eco_setup_margin 5
set flop_swap_slack 40
# The output registers stay LVT: the top's paths from the slice's outputs
# take more than the output budget leaves them, and an RVT output register
# gave the top's accumulators 13 ps of negative slack (commit efd3e7e).
set flop_swap_keeps_outputs 1

# Finish. Each threshold flavour needs fillers of its own implant. The
# register files have no drawn layout and stay empty in the GDS.
set filler_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
set gds_allow_empty {fake.*}
