# weq_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# The chains shift only in shift mode, so the scan enable and the clock gates'
# test enable are held low here.
set_case_analysis 0 [get_ports scan_en]
# Functional mode has the clock gates' test override off.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The pilot memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Electrical
set_max_transition 100 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Sample bus from the dispersion compensator
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 270 [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# Symbol bus to the demapper
set_output_delay {*}$outside -max 340 [get_ports sym_*]
set_output_delay {*}$outside -min 0 [get_ports sym_*]

# Core reset, asserted asynchronously at the pin
set_input_delay {*}$outside 0 [get_ports core_rst_n]
# The reset pin is asynchronous to the clock and enters through a
# synchronizer, so it gets a transfer bound of one core period instead of a
# clocked check.
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports of the core chains, in the slices and in the spine
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
foreach index {8 17 26 35 52} {
    lappend ring_scan_in "scan_in\[$index\]"
    lappend ring_scan_out "scan_out\[$index\]"
}
for {set index 0} {$index < 53} {incr index} {
    if {"scan_in\[$index\]" ni $ring_scan_in} {
        lappend core_scan_in "scan_in\[$index\]"
        lappend core_scan_out "scan_out\[$index\]"
    }
}
# The scan inputs stand still in functional mode, so they get a budget of
# 100 ps and the rest of the period to reach a slice across the spine.
set_input_delay {*}$outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 340 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Register ring and the ring chains
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]
set_input_delay {*}$outside -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $ring_scan_out]

# Scan outputs in functional mode
# The chains carry no functional data and shift mode times them at 5 ns, so
# the scan outputs get no setup check here; hold stays checked. The scan
# inputs keep their budget, so that they stay synchronous to their clock.
set_false_path -setup -to [get_ports scan_out*]

# Ring reset, asserted asynchronously at the pin
set_input_delay {*}$outside 0 [get_ports ring_rst_n]
# The reset pin is asynchronous to the clock and enters through a
# synchronizer, so it gets a transfer bound of one core period instead of a
# clocked check.
set_max_delay 678 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the ring and core clocks
# Every crossing goes through a four-phase handshake with synchronizers, so
# only the transfer time needs a bound, one core period.
set_max_delay 678 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, so hold between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so hold between them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
