# Slice grid: M1 and M2 rails, M5 and M6 stripes, M6 as the supply pins

# The rails run on M1 and again on M2 above them. The second rail halves the
# rails' resistance, and it gives each V1 of the grid the M2 end cap that the
# kit's via spacing rule asks for.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $stripe_m5
stripe core M6 $stripe_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files have their supply on eleven M4 rails each. One pair of
# core stripes over a file fed it through too few vias, so the file gets M5
# stripes of its own at a fifth of the pitch, tied to the M6 stripes. They
# are wider than the M6 stripes, because sign-off feeds each file's current
# in near its middle and the drop there is mostly in the vias, whose cut
# count follows the stripe width.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $macro_halo]
stripe sram M5 $stripe_m5_sram
# The files have no drawn layout, so a via's M4 landing stands alone in the
# GDS. Across a whole stripe it is as tall as the file's rail, an even
# multiple of M4's minimum width, which the kit's rules bar (M4.W.3), so these
# vias keep to two cuts and a landing of minimum width.
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 2
add_pdn_connect -grid sram -layers {M5 M6}
