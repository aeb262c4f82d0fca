include = ["signoff/weq_top.limits.toml", "signoff/weq_top.bumps.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/weq_top/synth/weq_top.v"
def = "build/eco/weq_top/13_finish.def"
gds = "build/eco/weq_top/13_finish.gds"

# The ECO starts from the base revision's routed database before fill, as
# its script does, and keeps its logic, clock tree, ports, pins and outline.
# Cells may be added, resized and moved, so placement is not kept, and
# scripts/check_eco.py holds every flop and macro to its base place. The
# finished base would serve as well, but where the ECO changes nothing it is
# the ECO's own layout, which the check refuses as a start.
[frozen]
start = "build/weq_top/12_eco.def"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
reason = "ECO revision of the routed base: hold at 10 ps of uncertainty and data slew within 100 ps, by added and resized cells only"

[[mode]]
name = "func"
sdc = ["eco/constraints/weq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/weq_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "weq_slice"
lef = "build/eco/weq_slice/abstract/weq_slice.lef"
gds = "build/eco/weq_slice/13_finish.gds"
lib = { slow = "build/eco/weq_slice/abstract/weq_slice_SS.lib", fast = "build/eco/weq_slice/abstract/weq_slice_FF.lib", typical = "build/eco/weq_slice/abstract/weq_slice_TT.lib" }
report = "build/signoff/weq_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Clock-domain crossings: reset synchronizers and the top ring stop's
# four-phase handshake
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_sync.u_sync.meta"]
reason = "core reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_sync.u_sync.meta"]
reason = "ring reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_rst_n_top", "u_reset_ctrl.ring_rst_n_top", "u_ring_stop.ack", "u_ring_stop.request"]
reason = "each domain's synchronized reset seen by the other domain, and the handshake's request and acknowledge, each through a two-flop synchronizer"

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

# Port budgets in shift mode, which keeps the functional budgets of the data
# buses and gives the ring and the chains 2 ns of the 5 ns shift period
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# ECO targets: at most 4% of the base's instances added, resized or moved,
# where the base's count is the final one less the added and plus the
# removed cells
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

# No exception beyond the base's, whose configuration counts 21 in both modes
[[goal]]
figure = "exceptions"
max = 21
