# Layout tool settings and the tool's own commands, sourced after a
# database is read by the routed steps and by the abstract of a hardened level

# Noise repair on wires over the hardened blocks
# The repair buffers nets that run over or into a block against switching
# neighbours unless told not to. No limit of the project asks for it, and at
# the top it added some 20,000 buffers on the first global routes.
if {[info exists ::repair_wires_over_blocks] && !$::repair_wires_over_blocks} {
    set_signoff_parts -noise_cures 0
}

# Abstract LEF of a hardened level
# Real shapes are kept within 0.15 um of the edge and every layer is closed
# beyond, so the top reaches the pins from outside. With whole layers closed
# (-bloat_occupied_layers) the closure reached 23 nm past the edge and over
# the pins, and the top's detailed route stayed at some 19,000 violations.
# The edge shapes grow by the smallest factor. At the default factor they
# merged into one M5 strip over the pins, and the router marked six notches
# at two pins below the register files. Not grown, they gave sign-off's own
# router check some 3,900 end-of-line markers at the pins. At a factor of 1
# sign-off's check is clean, and this router keeps two spacing markers at
# the win_xi[7] pins of the north slices.
set ::abstract_lef_options {-edge_detail 0.15 -bloat_factor 1}

# Extraction for timing inside the flow
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
}

# Router's own check of the routed level, with its count of violations
proc route_violations {report} {
    detailed_route -check_only -output_drc $report
    return [detailed_route_num_drvs]
}

# Repair on extracted wires after detailed routing
# The tool's command repairs, routes and extracts again in rounds, and
# undoes a round that made timing worse. With every_gain set, it also
# routes rounds of small gain and, at the end of a narrow miss, shortens late
# nets and moves the clocks of late registers: at the top's ECO step it
# otherwise stopped 1.3 ps short, with its second round counted as too small
# a gain.
proc repair_after_routing {setup_margin hold_margin repair_options route_options {every_gain 0}} {
    set_extraction_rules_file $::rcx_rules
    set more {}
    if {$every_gain} {
        lappend more -all_gains
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::rcx_rules] -repair_args $repair_options \
        -route_args $route_options {*}$more
}
