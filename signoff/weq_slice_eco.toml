include = "signoff/weq_slice.limits.toml"
design = "designs/weq_slice.json"
# The port audit of about 2,700 ports took 63 minutes, past the default time-out.
patience = 2

[files]
synth = "build/weq_slice/synth/weq_slice.v"
def = "build/eco/weq_slice/13_finish.def"
gds = "build/eco/weq_slice/13_finish.gds"

# The ECO starts from the base revision's routed database before fill, as
# its script does, and keeps its logic, clock tree, ports, pins and outline.
# Cells may be added, resized and moved, so placement is not kept, and
# scripts/check_eco.py holds every flop and macro to its base place. The
# finished base would serve as well, but where the ECO changes nothing it is
# the ECO's own layout, which the check refuses as a start.
[frozen]
start = "build/weq_slice/12_eco.def"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
reason = "ECO revision of the routed base: hold at 10 ps of uncertainty and data slew within 100 ps, by added and resized cells only"

[[mode]]
name = "func"
sdc = ["eco/constraints/weq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/weq_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the test enable of clock gates; the slice has no clock gate yet, so the port is kept for the pin list and reads nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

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

# ECO targets: at most 4% of the base's instances added, resized or moved,
# where the base's count is the final one less the added and plus the
# removed cells
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# No exception beyond the base's, whose configuration counts 13 in both modes
[[goal]]
figure = "exceptions"
max = 13
