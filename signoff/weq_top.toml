include = ["signoff/weq_top.limits.toml", "signoff/weq_top.bumps.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/weq_top/synth/weq_top.v"
def = "build/weq_top/13_finish.def"
gds = "build/weq_top/13_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/weq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weq_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "weq_slice"
lef = "build/weq_slice/abstract/weq_slice.lef"
gds = "build/weq_slice/13_finish.gds"
lib = { slow = "build/weq_slice/abstract/weq_slice_SS.lib", fast = "build/weq_slice/abstract/weq_slice_FF.lib", typical = "build/weq_slice/abstract/weq_slice_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and test_mode, which opens every clock gate for shifting, is held low in functional use"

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

# Bench of the tap group strobes and the setting gates, through ring writes of
# one tap per group and a core reset alone in mid-traffic
[[extra_bench]]
top = "weq_gating_tb"
files = ["tb/weq_tb_pkg.sv", "tests/weq_gating_tb.sv"]
plusargs = ["+test=tap_groups", "+test=core_reset"]
timescale = "1ns/1ps"

# Bench of ring writes that meet a core reset at every stop, from one ring
# cycle before the fall of core_rst_n to 4.5 after it
[[extra_bench]]
top = "weq_reset_entry_tb"
files = ["tb/weq_tb_pkg.sv", "tests/weq_reset_entry_tb.sv"]
plusargs = ["+test=reset_entry"]
timescale = "1ns/1ps"
