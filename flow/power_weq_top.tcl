# Top grid: M1 and M2 rails and M5/M6 stripes for the spine's cells, an
# M8/M9 mesh over the die, and M7 straps that reach down to the slices' M6 pins

# The rails run on M1 and again on M2 above them, as in the slice. On M1
# alone the spine's cells saw some 10 mV of drop in the rails, most of the
# top's share.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $stripe_m5
stripe core M6 $stripe_m6
stripe core M7 $stripe_m7
stripe core M8 $stripe_m8
stripe core M9 $stripe_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 stand closer
# than the deck allows, so their cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Pilot memories, with their supply on M4 under the spine's M5 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
