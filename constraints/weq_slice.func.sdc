# weq_slice, functional mode (ps, fF)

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
# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Electrical
set_max_transition 100 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Spine interface inputs
# The spine's facing register gives 86 ps of clock to output at SS with the
# late derate, and its wire and buffers to the pin up to 250 ps, with 20 ps of
# skew budget: 360 ps. At FF the same register gives about 30 ps, which the
# skew budget and the early derate nearly use up, so the minimum counts on
# nothing: 0. The hold padding for the crossing then sits inside the slice,
# where there is more cell area to share it, and not in the spine.
set core_inputs [get_ports {win_* tap_h* cs_* core_rst_n}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 360 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# Tap group strobes
# Each strobe leaves a register beside the spine's tap registers and runs
# through wire and buffers to two slices, north and south: 86 ps of clock to
# output at SS, up to 230 ps to the pin and 20 ps of skew budget give 340 ps.
# In the slice the strobe drives a clock gate's enable with no register
# between, and the gating check is made at the gate's own clock pin. In the
# first gated slice layout (commit 48e18e9) that pin led the mean register
# arrival by 65 to 79 ps at SS, and the sized gates (ICGx8DC) needed 86 to
# 94 ps of enable setup, so after 20 ps of uncertainty the slice keeps at
# least 145 ps to reach the gate from the pin.
# The minimum is a promise of the top: it delivers each strobe at least
# 20 ps after the mean clock arrival at FF and pads its own side where its
# clock to output of about 30 ps, less the skew budget, falls short. The
# slice has no room for padding. In the same layout the enables met hold at
# FF by 62 ps or more with this minimum and no padding in the slice.
set strobe_inputs [get_ports tap_strobe*]
set_input_delay {*}$outside -max 340 $strobe_inputs
set_input_delay {*}$outside -min 20 $strobe_inputs

# Spine interface outputs
# The spine needs up to 250 ps of wire and buffers after the pin, 25 ps of
# setup and 20 ps of skew budget: 300 ps. At least 30 ps must remain after the
# pin for the facing register's hold time and the skew budget.
set core_outputs [get_ports {grad_pg* z_*}]
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min -30 $core_outputs

# Scan ports of the core chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 340 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 340 $core_scan_out
set_output_delay {*}$outside -min -30 $core_scan_out
# The chains carry no functional data and shift mode times them at 5 ns, so
# their outputs get no setup check here; hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# Ring interface
# One register stage per stop, so each side of a hop has 4 ns.
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Crossings between the ring and core clocks
# Every crossing goes through a four-phase handshake with synchronizers, so
# only the transfer time needs a bound, one core period; no hold check applies
# between asynchronous clocks.
set_max_delay 678 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, so hold between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so hold between them is meaningless.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
