include = "signoff/weq_slice.limits.toml"
design = "designs/weq_slice.json"
# The port audit of about 2,700 ports took 63 minutes, past the default time-out.
patience = 2

[files]
synth = "build/weq_slice/synth/weq_slice.v"
def = "build/weq_slice/13_finish.def"
gds = "build/weq_slice/13_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/weq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weq_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and test_mode, which opens every clock gate for shifting, is held low in functional use"

# Clock-domain crossings of the ring stop's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.ack", "u_ring_stop.request"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "ring_reset_n"]
reason = "each side sees the other's reset through a two-flop synchronizer, so that it cancels its transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.held_we", "u_ring_stop.held_addr", "u_ring_stop.held_data"]
to = ["u_ring_stop.core_we", "u_ring_stop.core_addr", "u_ring_stop.core_wdata"]
reason = "the request is held steady from before the request rises until the acknowledge returns, and the core side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.core_result"]
to = ["u_ring_stop.held_data"]
reason = "the core holds its read result from before the acknowledge rises until the request falls, and the ring side loads it only on the synchronized acknowledge"

# Port budgets from the top, as the slice's mode constraints derive them

# Spine inputs: window, taps, control and phase, and the core reset
[[timing.port]]
name = "win_*"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "tap_h*"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "cs_*"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.360]

# Tap group strobes, which reach the clock gates' enables unregistered; the
# top guarantees the minimum
[[timing.port]]
name = "tap_strobe*"
input_ns = [0.020, 0.340]

# Spine outputs: partial gradients and symbols
[[timing.port]]
name = "grad_pg*"
output_ns = [-0.030, 0.300]

[[timing.port]]
name = "z_*"
output_ns = [-0.030, 0.300]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains: core chains on 0 to 7 and the ring chain on 8
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Bench of the tap strobes at the slice's own ports, where tap_h can change
# without its strobe, which the top never does
[[extra_bench]]
top = "weq_slice_strobe_tb"
files = ["tests/weq_slice_strobe_tb.sv"]
plusargs = ["+test=strobes"]
timescale = "1ns/1ps"
